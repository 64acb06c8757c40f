Release history
===============

The releases of Eelpout-IQC, oldest first, each with what it is, the
commit and the runs that signed it off, its figures and the make targets
that build and check it in the current tree. The README sets the levels'
figures side by side. The run records are in ``runs/``:
``runs/README.rst`` lists the runs and ``runs/signoff.rst`` records the
whole sign-off runs.

Release 1.0: the block ``eelpout_iqc``
--------------------------------------

``eelpout_iqc`` is release 1.0, built by the flow from the frozen RTL.
RTL freeze: ``rtl/`` is frozen at commit e62a124, and stays at release
1.0.

Release 1.0 is commit ea14149 (tag release-1.0, run *release-1.0*). Its
hand-off views stay in ``handoff/1.0/``, and ``make handoff`` still
builds them; ``handoff/`` holds those of release 1.1.

Its figures, as the release run of release 1.1 measured them again, are
in brackets in the results of release 1.1 below, where the ECO moved
them.

Commands of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make placed``
     - synthesis to detailed placement, under ``build/``
   * - ``make gds``
     - release 1.0 on to the clock trees, repair, routing, the ECO stage
       of the SRAM leads, the final netlists and DEF, and the GDS merged
       by KLayout
   * - ``make handoff`` (or ``make views``)
     - the hand-off views of release 1.0 from its routed database: GDS,
       LEF, Liberty for each corner, netlists, SPEF for each corner, SDC
       for every mode, pin order and scan chain description, each read
       back
   * - ``make handoff-update``
     - copy the small text views to ``handoff/1.0/``, where sign-off holds
       them equal to the built ones
   * - ``make bench``
     - the testbench, coverage and mutants as sign-off runs them, on
       release 1.0

Release 1.1: the clip flag ECO ``eelpout_iqc_clip``
---------------------------------------------------

``eelpout_iqc_clip`` is release 1.1: a sticky clip flag per chain in the
new register ``CLIP`` (0x02C, write 1 to clear) and ``ID`` version 2,
made as a functional ECO on the routed database of release 1.0. Its RTL
and bench changes are patches in ``eco/`` that make applies to copies,
and its layout is release 1.0's with 77 cells added on free sites and
the touched nets routed again. No cell of release 1.0 moved or went.
Release 1.1 changes the RTL only through ``eco/rtl.patch``.

.. image:: ../runs/eelpout_iqc_clip.png
   :width: 480

Release 1.1 is commit b41a8dc (tag release-1.1). From a clean clone of
it, ``make signoff`` built release 1.0 from synthesis and then the ECO
layout, passed all fourteen own checks on the release 1.0 layout and
all twelve on the ECO layout, and gave SIGNOFF PASS for ``eelpout_iqc``
(run *release-1.1-block*, 32 checks) and for ``eelpout_iqc_clip`` (run
*release-1.1*, 32 checks, with ``frozen`` and the ECO's goals: 77 cells
added against at most 114, none moved or removed), in 66 minutes.
``signoff run --release`` on the ECO level (run *release-1.1-bars*) also
gave SIGNOFF PASS, with 33 checks, the record check among them. The
release 1.0 layout is identical to that of *release-1.0*.

Results of release 1.1, with release 1.0's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures are from the release run *release-1.1* (``make signoff`` from a
clean clone of commit b41a8dc: its sign-off runs and own checks at both
levels); release 1.0's figure follows in brackets where the ECO moved
it. The run records are in ``runs/``. Timing is from extracted routes
with propagated clocks, 5% derates and the specification's
uncertainties, setup at the slow corner (1.08 V, 125 C) and hold at the
fast one (1.32 V, -40 C). The design is one flat level at each release,
so this timing is already flat.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured, 1.1 (1.0)
     - state
   * - setup, func / shift / capture
     - met at 120 MHz and 40 MHz
     - +0.411 / +5.252 / +5.252 ns (+0.410 / +5.243 / +5.243)
     - met
   * - hold, all modes and corners
     - met
     - +0.022 ns (func, fast); +0.073 ns in shift and capture
     - met
   * - hold in shift between scan groups
     - met at both corners
     - 6.40 ns at least between groups, 0.073 ns inside a group (fast
       corner, ``make final-paths``)
     - met
   * - offset of the ``clk_cfg`` port edge
     - 
     - may be 0.155 ns early or 0.104 ns late before a path between the
       domains fails (0.155 and 0.105; integration notes, Clocks)
     - measured
   * - insertion delay, every clock
     - 3.0 ns at the slow corner
     - ``clk_core`` 2.455 ns latest (2.456), ``clk_cfg`` 2.339 (2.337),
       scan clocks 2.042 to 2.263 (2.038 to 2.263)
     - met
   * - ``clk_cfg`` against ``clk_core``
     - within 0.1 ns
     - -0.004 ns between means (-0.005)
     - met
   * - SRAM clock lead
     - 0.9 to 1.0 ns
     - 0.919 to 0.980 ns, all ten SRAMs
     - met
   * - port skew
     - sign-off's bound
     - 0.107 ns at most, over the modes (0.108)
     - met
   * - hold cells
     - 8% of cell area
     - 0.18% (198 cells; 0.19%)
     - met
   * - full-load power, workload
     - 
     - 50.05 mW at the typical corner (49.95)
     - measured
   * - static drop, workload
     - 1.6% of the supply (2% at 1.25 times the power)
     - 3.46 mV, 0.29% (VDD), estimate with the SRAMs as currents at
       their pins
     - met
   * - static drop, shift with random data at 40 MHz
     - 2% of 1.2 V
     - 3.08 mV, 0.26% (VSS; VDD 2.94 mV; 31.7 mW; 3.07 and 2.91),
       estimate as above
     - met
   * - DRC, LVS, antennas, router markers
     - none
     - none
     - met
   * - ECO: cells moved, removed, added
     - 0, 0, twice the new logic's 57 synthesized cells
     - 0, 0, 77 (64 gates, 10 scan flops, 2 clock leaf buffers, 1 delay
       cell)
     - met
   * - ECO: fanout of every touched net
     - 8 (the kit's limit)
     - 8 at most, 166 nets (``make eco-fanout``)
     - met
   * - utilization
     - 53%
     - 53.0%, die 2,500 x 1,667 um
     - met
   * - size
     - about 32,000 instances plus ten SRAMs (the specification's
       estimate)
     - 48,543 logic cells after synthesis of the patched RTL (48,486),
       59,868 standard cells placed and routed (59,791)
     - 52% over the estimate; the size check allows 96,000
   * - beat latency
     - 9 cycles at most
     - 8 (bench, every run)
     - met
   * - end of capture to statistics
     - 9,600 cycles at most
     - 4,800 (bench ``workload``)
     - met
   * - input stalls with ``out_ready`` high
     - 0
     - 0 (bench ``workload``)
     - met
   * - clip flags
     - as specified
     - bench runs ``clip`` and ``clip_resets`` and a flag model that
       judges every read of ``CLIP`` in all twelve runs; 18 of 18
       targeted mutants caught
     - met
   * - memory BIST
     - every SRAM tested, faults reported
     - 10,247 cycles from ``mbist_start`` to ``mbist_done``; each of ten
       planted faults fails the run on its own ``MBIST_STATUS`` bit, at
       both levels
     - met
   * - coverage
     - 90% of lines and branches
     - 99.1% and 98.7% (also in CI)
     - met
   * - mutants
     - sign-off's bars
     - 93.3% of all, 95.0% of control; three survive
     - met, survivors listed
   * - scan chains
     - 8 in 4 groups, balanced within 5%
     - 8 chains of 752 to 758 flops (0.80%; 752 and 753); flush of the
       final netlist at 40 MHz with the stagger passes
     - met
   * - equivalence, final netlist against RTL
     - proved
     - equivalent to the patched RTL in functional mode and in capture
       mode (``test_mode`` high, ``scan_en`` low)
     - met, shift mode not proved
   * - loop image rejection (reference model)
     - 
     - 27 dB uncorrected, 52.7 to 61.4 dB settled (model self-test in
       CI, not part of the release run)
     - model only

Commands of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make eco-gds``
     - release 1.1: the patched RTL and benches under ``build/eco/src``
       (``make eco-src``), then the ECO stages on release 1.0's final
       database and the GDS merge, under ``build/eco/layout``
   * - ``make eco-views``
     - the hand-off views of release 1.1 from its routed database, as
       ``make handoff`` gives those of release 1.0
   * - ``make eco-handoff-update``
     - copy the small text views to ``handoff/``, where sign-off holds them
       equal to the built ones
   * - ``make eco-bench``
     - the testbench, coverage and mutants as sign-off runs them, on the
       patched RTL
   * - ``make eco-mutants-new``
     - the targeted mutants of the new logic, each of which must fail a
       run of the patched bench

Release 1.2: the compact derivative ``eelpout_iqc_compact``
-----------------------------------------------------------

``eelpout_iqc_compact`` is release 1.2, the compact derivative: release
1.1's function, from the same patched RTL, laid out anew for a cost-down
radio's slot of 2,250 x 1,500 um (3.375 mm2, 19% less), at 66.1%
utilization where the block has 53%. Release 1.2 synthesizes the same
patched copy of the RTL as release 1.1.

Release 1.2 is commit a197e46. From a clean clone of it, ``make
signoff`` built release 1.0 from synthesis, the ECO layout of release
1.1 on it and the compact derivative from its own synthesis, passed
every own check on all three layouts, and gave SIGNOFF PASS for
``eelpout_iqc`` (run *release-1.2-block*), ``eelpout_iqc_clip`` (run
*release-1.2-clip*) and ``eelpout_iqc_compact`` (run *release-1.2*,
which wrote the level's first rows of ``runs/signoff.csv``), in 94
minutes. ``signoff run --release`` on the derivative (run
*release-1.2-bars*) also gave SIGNOFF PASS, with 32 checks, the record
check among them (18 of 18 against the rows the release run wrote).
Releases 1.0 and 1.1 are unchanged: their layouts in that run are
identical to those of their own release runs, so the ECO keeps its
start. The derivative's views are in ``handoff/compact/``.

Results of release 1.2 beside release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures of ``eelpout_iqc_compact`` from the release run *release-1.2*
(its sign-off run, own checks and path reports), beside release 1.1's
from *release-1.1*. Limits are the same at both levels but for the die
area, which the derivative's locked limits hold at 3,370,000 to
3,375,000 um2. How the floorplan was chosen is in ``runs/compact.rst``
and the implementation plan, section "Compact derivative: floorplan as
built".

.. image:: ../runs/eelpout_iqc_compact.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - derivative (1.2)
     - release 1.1
     - state
   * - die area
     - the slot, 2,250 x 1,500 um
     - 2,250 x 1,500 um, 3,375,000 um2
     - 2,500 x 1,667 um
     - met
   * - utilization
     - the derivative's own: at most 67% (floorplan check); the block 53%
     - 66.1% (cells 910,157 um2 and macros 1,180,200 um2 over a core of
       3,160,458 um2)
     - 53.0%
     - met
   * - global route overflow
     - none
     - no gcell over capacity in any of the three global routes
       (``make compact-congestion``)
     - 
     - met
   * - setup, func / shift and capture
     - met at 120 MHz and 40 MHz
     - +0.792 / +5.914 ns
     - +0.411 / +5.252 ns
     - met
   * - hold, all modes and corners
     - met
     - +0.047 ns (func, fast, SRAM BIST address pin); +0.093 ns in shift
       and capture
     - +0.022 / +0.073 ns
     - met
   * - hold in shift between scan groups
     - met at both corners
     - 6.41 ns at least between groups, 0.093 ns inside a group (fast)
     - 6.40 and 0.073 ns
     - met
   * - offset of the ``clk_cfg`` port edge
     - 
     - may be 0.139 ns early or 0.122 ns late
     - 0.155 and 0.104 ns
     - measured
   * - insertion delay, every clock
     - 3.0 ns at the slow corner
     - ``clk_core`` 2.419 ns latest, ``clk_cfg`` 2.405, scan clocks
       2.056 to 2.175
     - 2.455, 2.339, 2.042 to 2.263
     - met
   * - ``clk_cfg`` against ``clk_core``
     - within 0.1 ns
     - +0.055 ns between means (own clock report; sign-off's means
       -0.010)
     - -0.004 ns
     - met
   * - SRAM clock lead
     - 0.9 to 1.0 ns
     - 0.927 to 0.979 ns
     - 0.919 to 0.980 ns
     - met
   * - port skew
     - sign-off's bound (0.5 ns)
     - 0.086 ns
     - 0.107 ns
     - met
   * - hold cells
     - 8% of cell area
     - 0.68% (621 cells)
     - 0.18%
     - met
   * - full-load power, workload
     - 
     - 49.43 mW
     - 50.05 mW
     - measured
   * - static drop, workload
     - 1.6%
     - 3.73 mV, 0.31%
     - 3.46 mV, 0.29%
     - met
   * - static drop, shift at 40 MHz
     - 2%
     - 3.11 mV, 0.26% (VDD; VSS 2.42 mV; 31.13 mW)
     - 3.08 mV (VSS)
     - met
   * - DRC, LVS, antennas, router markers
     - none
     - none
     - none
     - met
   * - scan chains
     - 8 in 4 groups, balanced within 5%
     - 753 to 754 flops (0.13%)
     - 752 to 758 (0.80%)
     - met
   * - equivalence, final netlist against the patched RTL
     - proved
     - functional and capture mode
     - functional and capture mode
     - met, shift mode not proved
   * - function, coverage, mutants
     - as release 1.1
     - the same bench and patched RTL: all runs pass, 99.1% / 98.7%,
       93.3% / 95.0%
     - the same
     - met, survivors listed

Commands of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make compact-gds``
     - release 1.2, the compact derivative: synthesis of the patched RTL
       and the block's stages with ``flow/compact.tcl``, under
       ``build/compact``; ``make compact-STAGE`` runs any of the flow's
       targets on it (``compact-placed``, ``compact-trial_cts``,
       ``compact-trial_route``, ``compact-image``)
   * - ``make compact-congestion``, ``make compact-openings``, ``make
       compact-bands``
     - the derivative's congestion map, the nets through the corridor and
       the two edge openings against their tracks, and the cell density by
       band
   * - ``make compact-views``
     - the hand-off views of the derivative from its routed database, as
       ``make handoff`` gives those of release 1.0
   * - ``make compact-handoff-update``
     - copy the small text views to ``handoff/compact/``, where sign-off
       holds them equal to the built ones

Release 1.3: the speed grade ``eelpout_iqc_135``
------------------------------------------------

``eelpout_iqc_135`` is release 1.3, the speed grade: release 1.1 at 135
MHz (``clk_core`` 7.407 ns, ``clk_cfg`` 14.814 ns) for a faster radio
unit, a drop-in for release 1.1 with the same outline, pin positions and
order and supply taps, laid out anew from its own RTL copy. Release 1.3
replaces two modules of the patched copy with its own in
``speed/rtl/``: the corrector, whose pre-adds move one stage earlier,
and the register file, which registers the read address; both keep
every cycle figure.

Release 1.3 is commit 9cd14e2. From a clean clone of it, ``make
signoff`` built release 1.0 from synthesis, the ECO layout of release
1.1 on it, the compact derivative and the speed grade from their own
synthesis, passed every own check on all four layouts (14, 12, 14 and
19), and gave SIGNOFF PASS for ``eelpout_iqc`` (run
*release-1.3-block*), ``eelpout_iqc_clip`` (run *release-1.3-clip*),
``eelpout_iqc_compact`` (run *release-1.3-compact*) and
``eelpout_iqc_135`` (run *release-1.3*, which wrote the grade's first
rows of ``runs/signoff.csv``), in 124 minutes. ``signoff run
--release`` on the grade (run *release-1.3-bars*) also gave SIGNOFF
PASS, the record check among its checks. Releases 1.0 to 1.2 are
unchanged: their final DEFs in that run are identical by checksum to
those that the release 1.2 commit builds. The grade's views are in
``handoff/135/``; CI passed on the release commit (run *ci-9cd14e2*).

Results of release 1.3 beside release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures of ``eelpout_iqc_135`` from the release run *release-1.3* (its
sign-off run, own checks and path reports), beside release 1.1's from
*release-1.1*. The grade's locked limits are release 1.1's but for the
two periods. The screen, the RTL changes and the closure are in
``runs/speed.rst``, the derivations in the implementation plan, section
"Release 1.3: the 135 MHz speed grade".

.. image:: ../runs/eelpout_iqc_135.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - speed grade (1.3)
     - release 1.1
     - state
   * - setup, func / shift and capture
     - met at 135 MHz (7.407 / 14.814 ns) and 40 MHz
     - +0.189 / +7.422 ns
     - +0.411 / +5.252 ns at 120 MHz
     - met
   * - hold, all modes and corners
     - met
     - +0.054 ns (func, fast, ``in_valid`` input register); +0.071 ns in
       shift and capture
     - +0.022 / +0.073 ns
     - met
   * - hold in shift between scan groups
     - met at both corners
     - 6.41 ns at least between groups, 0.073 ns inside a group (fast)
     - 6.40 and 0.073 ns
     - met
   * - slack between ``clk_core`` and ``clk_cfg``, and the port-edge
       offset it allows
     - 
     - setup 2.192 / 0.549 ns, hold 0.420 / 0.380 ns (slow, core to cfg
       / cfg to core); hold 0.158 / 0.075 ns (fast): a ``clk_cfg`` edge
       may come 0.158 ns late or 0.075 ns early
     - 0.104 ns late, 0.155 ns early
     - measured
   * - port budgets (3.3 / 3.75 / 9.2 / 10 ns)
     - met with the specification's uncertainties
     - worst output setup +1.171 ns, every port path within sign-off's
       slack check
     - met
     - met
   * - insertion delay, every clock
     - 3.0 ns at the slow corner
     - ``clk_core`` 2.523 ns latest, ``clk_cfg`` 2.406, scan clocks
       2.132 to 2.236
     - 2.455, 2.339, 2.042 to 2.263
     - met
   * - ``clk_cfg`` against ``clk_core``
     - within 0.1 ns
     - +0.019 ns between means
     - -0.004 ns
     - met
   * - SRAM clock lead
     - the grade's window, 0.9 to 1.0 ns (kept from the block; the plan
       derives it)
     - 0.932 to 0.984 ns
     - 0.919 to 0.980 ns
     - met
   * - port skew
     - sign-off's bound (0.5 ns)
     - 0.156 ns (``clk_core``), 0.012 ns (``clk_cfg``)
     - 0.107 ns
     - met
   * - hold cells
     - 8% of cell area
     - 0.25% (225 cells)
     - 0.18%
     - met
   * - full-load power, workload at 7.407 ns
     - 
     - 57.03 mW
     - 50.05 mW
     - measured
   * - static drop, workload
     - 1.6%
     - 4.05 mV, 0.34%
     - 3.46 mV, 0.29%
     - met
   * - static drop, shift at 40 MHz
     - 2%
     - 2.62 mV, 0.22% (VSS; VDD 2.50 mV; 31.68 mW with 6,158 flops)
     - 3.08 mV (VSS)
     - met
   * - utilization
     - the grade's own: at most 55% placed (floorplan check); the block
       53%
     - 52.1% placed, 53.3% routed (cells 912,840 um2)
     - 53.0%
     - met
   * - pins
     - release 1.1's abstract and pin order
     - equal, placed and final (``make speed-check-pins``)
     - 
     - met
   * - DRC, LVS, antennas, router markers
     - none
     - none
     - none
     - met
   * - scan chains
     - 8 in 4 groups, balanced within 5%
     - 769 to 770 flops (0.13%)
     - 752 to 758 (0.80%)
     - met
   * - equivalence, final netlist against the grade's RTL
     - proved
     - functional and capture mode
     - functional and capture mode
     - met, shift mode not proved
   * - latency, snapshot, input stalls (bench at 7.407 ns)
     - 8 cycles, at most 9,600 cycles, none
     - 8, 4,800, 0
     - 8, 4,800, 0
     - met
   * - function, coverage, mutants
     - as release 1.1
     - the locked bench at 7.407 ns: all runs pass, 99.1% / 98.7%,
       93.3% / 95.0%
     - the same at 8.333 ns
     - met, survivors listed

Commands of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make speed-gds``
     - release 1.3, the speed grade: the grade's copy of the sources
       (``make speed-src``), its synthesis and the block's stages with
       ``flow/speed.tcl`` at 7.407 / 14.814 ns, under ``build/speed``;
       ``make speed-STAGE`` runs any of the flow's targets on it
       (``speed-placed``, ``speed-trial_cts``, ``speed-image``)
   * - ``make speed-screen``, ``make speed-classes-placed``, ``make
       speed-classes-final``, ``make speed-sram-paths``
     - release 1.1's routed database at the grade's periods, the grade's
       placed and routed endpoints by unit and domain, and the SRAM read
       and write slack at each lead with the lead window they allow
   * - ``make speed-compare``, ``make speed-bench``
     - the grade's changed modules against release 1.1's, and the bench,
       coverage and mutants at 7.407 ns as sign-off runs them
   * - ``make speed-handoff-update``
     - copy the small text views to ``handoff/135/``, where sign-off holds
       them equal to the built ones
   * - ``make signoff``
     - at release 1.3: all four layouts, the own checks on each (``make
       own-checks``, ``make eco-own-checks``, ``make compact-own-checks``,
       ``make speed-own-checks``), the whole sign-off run of each level and
       the path reports on their parasitics, with the grade's SRAM path
       report; all must pass. ``make signoff-block``, ``make
       signoff-clip``, ``make signoff-compact`` and ``make signoff-135`` run
       one level
   * - ``make ci``
     - at release 1.3: model self-test, testbench, coverage and mutants
       through sign-off at both block levels, the flow to a placed layout
       of release 1.0 and of the derivative, equivalence of each, the early
       sign-off run of each level, the floorplan and scan checks of release
       1.0 and of the derivative and their bad-input cases, the scan flush;
       the speed grade's synthesis and placement, its pin check against
       release 1.1's abstract, its period check, its floorplan check, each
       with its bad case, its early run and the equivalence of its placed
       netlist

Signed off and open at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

What is signed off, at all four levels: function on the RTL and both
netlists, equivalence, crossings, setup and hold in every mode at both
corners, clocks, the power grid and static drop, DRC and LVS without the
kit's extra rules, and the hand-off views. What stays open, from
``signoff/pending`` and the run records:

* Three mutants of sign-off's draw survive at both levels (93.3% overall
  and 95.0% in control, bars 85% and 70%), each with its reason in
  ``signoff/pending``. The 18 targeted mutants of the new logic are all
  caught. Four more changes to it cannot be seen at the ports and were
  not drawn (the verification plan, Release 1.1).
* The kit's extra DRC rules and metal density were not run on the block,
  and its extraction rules are nominal only. The integration notes list
  these for the chip.
* Equivalence in shift mode was not proved. The chains, the ECO's new
  links among them, are exercised only in the scan flush and capture
  simulations of the final netlists, without cell delays.
* The worst hold slack is +0.022 ns at the fast corner, on the SRAM BIST
  data pins, with the SRAM model at -55 C (an estimate, see the
  integration notes).
* The early sign-off run of the ECO level in CI reads the patched RTL's
  synthesis, before scan, where two of its items cannot pass; both are
  listed in ``signoff/pending``. The derivative's early run reads its
  placed DEF and passes.
* The derivative is held to its slot, not to the block's 53%: it is at
  66.1%, and the floorplan check holds it to at most 67%. Its worst hold
  slack is +0.047 ns at the fast corner, on an SRAM BIST address pin,
  with the same SRAM model caveat.
* The speed grade is held to the block's outline and its own ceiling,
  not to 53%: it is at 52.1% placed and 53.3% routed, and the floorplan
  check holds it to at most 55% from its first synthesis. Its ``clk_cfg``
  port edge may come only 0.075 ns early (release 1.1: 0.155 ns), on the
  hold of one path from ``clk_cfg`` to ``clk_core`` at the fast corner.
  The tap update, statistics and butterfly were not pipelined; they meet
  setup with +0.190 to +0.309 ns at the slow corner, so a faster grade
  would start with them.

Release 1.4: power recovery
---------------------------

``eelpout_iqc_lp`` is release 1.4, power recovery: release 1.1's
function at 120 MHz with less power, for a radio unit with a tighter
thermal budget, a drop-in for release 1.1 with the same outline, pin
positions and order and supply taps, laid out anew from its own RTL
copy. Release 1.4 replaces seven modules of the patched copy with its
own in ``lp/rtl/``: 21 clock gates over 898 registers in the statistics
unit, the output queue, the DC estimates, the analyzer control and the
capture, the statistics multipliers' operands held at zero while idle,
the SRAM read enables raised only with the memory enable and the BIST
enables only in BIST, and the top level's ``scan_en`` connections. Its
flow shares the SRAM tie cells, widens the leaf clusters, downsizes to
+0.22 ns at global route with the cells at SRAM pins, ports and
``clk_cfg`` registers held, and repairs hold between the two functional
clocks with 0.17 ns.

Release 1.4 is commit f14a2f6. From a clean clone of it, the five
layouts were built by their make targets (release 1.0 beside the level,
then the ECO, the derivative and the grade), and ``make signoff`` then
passed every own check on all five layouts (16, 12, 14, 19 and 21, the
shift-mode proof and its case among release 1.0's and the level's) and
gave SIGNOFF PASS for ``eelpout_iqc`` (run *release-1.4-block*),
``eelpout_iqc_clip`` (*release-1.4-clip*), ``eelpout_iqc_compact``
(*release-1.4-compact*), ``eelpout_iqc_135`` (*release-1.4-135*) and
``eelpout_iqc_lp`` (*release-1.4*, which wrote the level's first rows of
``runs/signoff.csv``), in 148 minutes; the level's checks on its run
(path reports, SRAM paths, gate enables, the SRAM weighing and the gate
duty with their cases) passed too. ``signoff run --release`` on the
level (run *release-1.4-bars*) also gave SIGNOFF PASS. Releases 1.0 to
1.3 are unchanged: their final DEFs in that run are identical by
checksum to those of release 1.3's run, and the level's equals that of
*lp-h*. CI passed on the release commit (run *ci-f14a2f6*, 37 checks in
17.6 minutes).

Results of release 1.4 beside release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: ../runs/eelpout_iqc_lp.png
   :width: 480

The breakdown, the measures with their estimates and measured savings,
the runs, the trial tree, closure and the comparison with release 1.1
are in ``runs/power.rst``; the derivations in the implementation plan,
section "Release 1.4: power recovery".

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - power recovery (1.4)
     - release 1.1
     - state
   * - workload power, typical
     - 45.0 mW (goal)
     - 37.00 mW; 43.58 mW with the SRAM clock pins by joint states
     - 50.05 mW; 51.57 mW
     - met
   * - setup, func, slow
     - +0.10 ns (goal)
     - +0.217 ns
     - +0.411 ns
     - met
   * - cell area
     - 901,323 um2 (goal)
     - 886,986 um2
     - 901,323 um2
     - met
   * - shift power, shift drop
     - against 31.74 mW; 2%
     - 29.55 mW; 0.24%
     - 31.74 mW; 0.26%
     - met
   * - static drop, full load
     - 1.6%
     - 0.27%
     - 0.29%
     - met
   * - ``clk_cfg`` port edge, early / late
     - 0.155 / 0.104 ns
     - 0.280 / 0.238 ns
     - 0.155 / 0.104 ns
     - met
   * - hold, worst, fast
     - met
     - +0.040 ns
     - +0.022 ns
     - met
   * - insertion delay, latest
     - 3.0 ns
     - 2.529 ns (``clk_core``), 2.670 ns (``scan_clk1``)
     - 2.455 ns, 2.263 ns
     - met
   * - cfg against core, SRAM leads
     - 0.1 ns; 0.9 to 1.0 ns
     - +0.027 ns; 0.914 to 0.962 ns
     - -0.004 ns; 0.919 to 0.980 ns
     - met
   * - hold cells
     - 8% of cell area
     - 0.96% (910)
     - 0.18% (198)
     - met
   * - equivalence
     - proved
     - func, capture, shift
     - func, capture
     - met

Release 1.5: test-mode sign-off and the full rule deck
------------------------------------------------------

Release 1.5 adds no function. It corrects the released levels (review
findings R32 to R34; the implementation plan, section "Release 1.5:
test-mode sign-off and the full rule deck at every level"):

* Every level's sign-off configuration points its shift and capture
  modes at its own layout folder, so that each port is timed against the
  scan clock of the group that the level's own scan stage gave it. Until
  now the ECO level, the derivative and the speed grade read release
  1.0's groups. ``make check-mode-layouts`` holds the configurations to
  this in CI, with its bad case. The ECO level's groups, worked out from
  its own database, equal release 1.0's (``make eco-port-groups``), and
  ``make port-groups`` compares each level's database with its file in
  the own checks.
* The derivative and the grade as released passed sign-off's timing on
  their own groups (runs *groups-compact* and *groups-135*), so neither
  needed an ECO for it. The derivative's layout is unchanged and it stays
  release 1.2, with its re-recorded timing figures and its whole run
  *release-1.5-compact* beside it.
* The speed grade is rebuilt with hold between ``clk_core`` and
  ``clk_cfg`` repaired to 0.17 ns, so that a ``clk_cfg`` edge may come
  0.256 ns early and 0.233 ns late (release 1.3: 0.075 and 0.158 ns;
  release 1.1: 0.155 and 0.104 ns). This is release 1.3.1, which
  replaces release 1.3; its hand-off views in ``handoff/135/`` are new.
* The shift-mode proof and its case of two swapped flops run in the own
  checks of the ECO level, the derivative and the grade too, so every
  level now has it.
* ``make extra-rules`` runs sign-off's drc check with the kit's extra
  rules on the final GDS of every level, at every release; ``make
  signoff`` keeps the main rules, since the extra ones take two to four
  hours a level. Density stays out: the chip adds the fill.

Release 1.5 is commit 699b71e, with a CI-only fix in 9da68b3 (the ECO
level's early run, which ``make signoff`` does not run). From a clean
clone of 699b71e, the five layouts were built by their make targets and
``make signoff`` then passed every own check on all five layouts
(18, 16, 17, 22 and 22, with the new port group checks and shift-mode proofs) and gave SIGNOFF PASS for ``eelpout_iqc`` (run
*release-1.5-block*), ``eelpout_iqc_clip`` (*release-1.5-clip*),
``eelpout_iqc_compact`` (*release-1.5-compact*), ``eelpout_iqc_135``
(*release-1.5*, which wrote release 1.3.1's rows of
``runs/signoff.csv``) and ``eelpout_iqc_lp`` (*release-1.5-lp*), in
153 minutes. ``signoff run --release`` on the grade (run
*release-1.3.1-bars*) also gave SIGNOFF PASS (32 checks, the record check against the rows that *release-1.5* wrote). The final DEFs of releases 1.0, 1.1, 1.2
and 1.4 are identical by checksum to those of release 1.4's run; the
grade's differs, as its rebuild must. ``make extra-rules``'s drc check
found no marker at any level (runs *extra-1.0* to *extra-1.4*,
``runs/test_modes.rst``). CI passed
on 9da68b3 (run *ci-9da68b3*, 39 checks in 17.8 minutes).

Results of release 1.3.1 beside release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: ../runs/eelpout_iqc_135.png
   :width: 480

The port groups, the test-mode timing before and after, the offset
paths, the proofs and the extra-rule runs are in ``runs/test_modes.rst``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.3.1
     - 1.3
     - state
   * - setup, func, slow
     - +0.15 ns (goal)
     - +0.244 ns
     - +0.189 ns
     - met
   * - ``clk_cfg`` port edge, early / late
     - 0.155 / 0.104 ns
     - 0.256 / 0.233 ns
     - 0.075 / 0.158 ns
     - met
   * - workload power, typical
     - within 0.5 mW of 57.03 mW
     - 56.97 mW
     - 57.03 mW
     - met
   * - hold, worst, fast
     - met
     - +0.048 ns
     - +0.054 ns
     - met
   * - insertion delay, latest
     - 3.0 ns
     - 2.496 ns (``clk_core``)
     - 2.523 ns
     - met
   * - cfg against core, SRAM leads
     - 0.1 ns; 0.9 to 1.0 ns
     - +0.054 ns; 0.909 to 0.994 ns
     - +0.019 ns; 0.932 to 0.984 ns
     - met
   * - hold cells
     - 8% of cell area
     - 0.36% (317)
     - 0.25% (225)
     - met
   * - pins
     - release 1.1's
     - release 1.1's (``make speed-check-pins-final``)
     - release 1.1's
     - met
   * - equivalence
     - proved
     - func, capture, shift
     - func, capture
     - met

Signed off and open at release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed by this release: the test modes of every level on its own port
groups, the grade's clock offset and the shift-mode proof at every
level, and the kit's extra DRC rules at every level. What stays open is in the
README's list "What stays open" and in ``signoff/pending``; among it,
metal density (the chip's fill) and the nominal extraction rules.

Release 1.6: the 512-word derivative ``eelpout_iqc_cap512``
-----------------------------------------------------------

Release 1.6 adds a sixth level for the next chip of the radio unit,
which asks for release 1.1's function at the ports and registers in a
smaller die and leaves the memory organization to the block (review
findings R35 to R40; the implementation plan, section "Release 1.6: a
derivative with 512-word capture buffers"):

* The four 256x32 capture buffers become two 512x32 macros,
  ``cap_buf01`` and ``cap_buf23``, each holding two chains in its halves.
  Five modules are the level's own copies in ``cap512/rtl/``. Each
  capture collar keeps a fail flag per half, so ``MBIST_STATUS`` bits 0
  to 3 still mean chains 0 to 3, and a fault outside one half's rows sets
  both bits of its macro. The specification lists every departure from
  the block.
* The die is 2,437.5 by 1,625 um, 1.5 to 1 at 53.1% with the level's
  own routed cells, 5.0% under the block's. The pins keep release 1.1's
  edges, layers and order at positions mapped to the new floorplan.
* The GDS merge writes no time stamps, so every level's final GDS
  repeats byte for byte (``make gds-repeat``), and ``make signoff``
  compares the final DEFs of releases 1.0, 1.1, 1.2, 1.3.1 and 1.4 with
  their latest release's (``make def-checksums``, ``tests/released_defs.md5``).
* The routed stage may take one pad out of an SRAM clock branch whose
  lead left the window; no earlier level needed it, so their DEFs are
  unchanged.

Release 1.6 is commit 2229875, whose layout scripts are those of
b5bb3b0. In a clean clone of b5bb3b0 the six layouts were built by
their make targets; the clone was then brought to 2229875, which only
replaced the derivative's two Liberty views (built before one clock pad
left ``acc_up``'s branch) and records, and ``make signoff`` passed every
own check (18, 16, 17, 22, 22 and 18) and gave SIGNOFF PASS for
``eelpout_iqc`` (run *release-1.6-block*), ``eelpout_iqc_clip``
(*release-1.6-clip*), ``eelpout_iqc_compact`` (*release-1.6-compact*),
``eelpout_iqc_135`` (*release-1.6-135*), ``eelpout_iqc_lp``
(*release-1.6-lp*) and ``eelpout_iqc_cap512`` (*release-1.6-cap512*,
which wrote the derivative's rows of ``runs/signoff.csv``), in 145
minutes. The final DEFs of releases 1.0, 1.1, 1.2, 1.3.1 and 1.4 equal
their latest release's by MD5, and every final GDS repeats byte for
byte. ``signoff run --release`` on the derivative (run
*release-1.6-cap512-bars*) gave SIGNOFF PASS (32 checks). ``make
extra-rules`` on the derivative in the same clone (run
*extra-1.6-cap512*) ran 862 rules on the clone's final GDS, sha256
ac191374ecd7821a, in 8,991 s and found no marker; a run on the working
tree's GDS of the same checksum (*extra-cap512-wt*) gave the same.
The derivative's figures are in ``runs/signoff.csv`` and
``runs/cap512.rst``.

Results of release 1.6 beside release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: ../runs/eelpout_iqc_cap512.png
   :width: 480

The floorplan trial, closure, the power difference by cause and the
sign-off excerpts are in ``runs/cap512.rst``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.6
     - 1.1
     - state
   * - die area
     - 3,920,000 to 4,005,000 um2
     - 3,960,938 um2 (2,437.5 x 1,625 um)
     - 4,167,500 um2
     - met
   * - utilization, routed
     - 53%
     - 53.1%
     - 53.0%
     - met
   * - setup, func, slow
     - met
     - +0.269 ns
     - +0.411 ns
     - met
   * - hold, worst, fast
     - met
     - +0.093 ns
     - +0.022 ns
     - met
   * - ``clk_cfg`` port edge, early / late
     - 0.155 / 0.104 ns
     - 0.276 / 0.207 ns
     - 0.155 / 0.104 ns
     - met
   * - insertion delay, latest
     - 3.0 ns
     - 2.321 ns (``clk_core``)
     - 2.455 ns
     - met
   * - cfg against core, SRAM leads
     - 0.1 ns; 0.9 to 1.0 ns
     - -0.007 ns; 0.907 to 0.970 ns
     - -0.004 ns; 0.919 to 0.980 ns
     - met
   * - hold cells
     - 8% of cell area
     - 0.46% (449)
     - 0.18% (198)
     - met
   * - workload power, typical
     - against release 1.1, explained
     - 48.48 mW
     - 50.05 mW
     - -1.57 mW, by cause in the run record
   * - static drop, full load / shift
     - 1.6% / 2%
     - 0.32% / 0.24%
     - 0.29% / 0.26%
     - met
   * - scan chains, 8 in 4 groups
     - within 5%
     - 732 and 733 flops (0.14%)
     - 752 to 758 (0.80%)
     - met
   * - pins
     - release 1.1's edges and order
     - release 1.1's (``make cap512-check-pins-final``)
     - 
     - met
   * - equivalence
     - proved
     - func, capture, shift
     - func, capture, shift
     - met

Signed off and open at release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed by this release: the derivative at every target, the repeatable
GDS and the checksum comparison of the released DEFs. Open: the plan's
three-row alternative was not tried; the power split by cause comes
from scripts outside the project; the drain-cycle write of a BIST request
during a capture is checked in RTL simulation only; no bench checks the
last edge on which a BIST request still abandons a capture; the
derivative's three surviving mutants are release 1.1's
(``signoff/pending``).
