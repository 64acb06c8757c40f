Whole sign-off runs
===================

Each run is ``signoff run signoff/eelpout_iqc.toml`` in full: every mode
(func, shift, capture) at the slow, typical and fast corners, the decks,
the bench, gate simulation, coverage and mutants, on the routed DEF and
the GDS merged by KLayout. The kit's extra DRC rules are left out, as a
release run of this size does (``[decks] extra_rules = false``), and
density is not checked.

*signoff-1*: first pass, SIGNOFF FAIL
-------------------------------------

Layout and configuration of commit 72e3c97 (the flow to GDS as first
written). 25 checks passed, and four failed:

::

    FAIL  structure    5 of 6 items passed, 28 s
            fail unread_input: 10 unread inputs not listed under [[allow]] ...
    FAIL  crossings    2 of 4 items passed, 87 s
            fail unlisted/func: 3880 crossings with no [[crossing]] entry ...
    FAIL  electrical   25 of 28 items passed, 161 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clk_core 11 (at most 8)
    FAIL  clocks       34 of 36 items passed, 304 s
            fail port_skew/shift/slow_1p08V_125C/scan_clk3: 1.0595 ns (at most 0.75) ...

Causes and fixes:

* The ten AXI inputs that the register map ignores (address bits 1:0 and
  the protection bits) are unread by design. They are listed under
  ``[[allow]]`` with that reason.
* ``clk_cfg`` is ``clk_core`` divided by two outside the block, and the
  scan clocks have a fixed stagger, so both sets are declared
  ``related_clocks`` and left to timing. The two reset synchronizers are
  listed as reset crossings in functional mode, and the reset bypass in
  the test modes as ``other``.
* Several SRAM muxes had taken their ``clk_core`` tap on the port net
  itself. Port nets and trunk nets with seven or more loads are now
  refused as taps.
* The cfg mux's scan trunk had been delayed by the tree builder to make
  up for the short cfg tree, and the cfg padding came on top in shift
  mode. The cfg mux now shares its group's scan trunk (Clock trees).

*signoff-2*: SIGNOFF PASS
-------------------------

Layout of commit 00f1663 with the configuration of 6bdc52e (``make gds``
at the default thread count, run *route-2*):

::

    PASS  crossings    7 of 7 items passed, 76 s
    PASS  electrical   28 of 28 items passed, 155 s
    PASS  slack        57 of 57 items passed, 157 s
    PASS  clocks       36 of 36 items passed, 293 s
    PASS  ir           2 of 2 items passed, 394 s
    PASS  lvs          11 of 11 items passed, 628 s
    PASS  drc          3 of 3 items passed, 723 s
    SIGNOFF PASS eelpout_iqc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - *signoff-1*
     - *signoff-2*
   * - worst setup slack (ns), func slow
     - +0.244
     - +0.539
   * - worst hold slack (ns), all modes and corners
     - +0.076 (capture, fast)
     - +0.071 (capture, fast)
   * - shift and capture setup (ns), slow
     - +4.775
     - +5.154
   * - port skew (ns)
     - 1.060
     - 0.572
   * - clock latency, latest mean (ns)
     - 2.329
     - 2.397
   * - cell area, no fill (um2)
     - 909,657
     - 905,464
   * - utilization
     - 52.4%
     - 52.3%
   * - power, workload (mW)
     - 50.17
     - 49.95
   * - static drop (mV)
     - 3.86 (0.32%)
     - 3.58 (0.30%), limit 1.6%
   * - wire length (m), vias
     - 3.59, 447,635
     - 3.60, 446,543
   * - router and DRC markers
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 99.1%, 98.7%
     - 99.1%, 98.7%
   * - mutants caught, all and control
     - 93.3%, 95.0%
     - 93.3%, 95.0%

The run took 12 minutes on 12 cores. Its figures are in
``runs/signoff.csv`` (written with ``--record``).

Notes the run printed
---------------------

* The platform's extraction rules are nominal only; sign-off scales
  capacitance by 1.12 and 0.88 for the slow and fast corners.
* Power comes from a run without cell delays, so glitch power is left
  out. The drop is static, fed over the six TopMetal1 pin shapes of each
  supply.
* The equivalence check of the RTL against the final netlist rests on
  20,000 random cycles for 620 of its 20,750 compare points, and compares
  functional mode only. The project's own equivalence check
  (``make equiv-final``) proved the final netlist in functional mode.
* The reset bypass in test modes is listed with a reason and not
  verified. Shift mode is not searched for crossings.
* The SRAMs are black boxes for DRC and LVS. Non-default-rule clock nets
  were held to the LEF's spacing, and the router's checker skips some
  LEF58 enclosure rules.
* Three mutants survive, as listed in the verification plan.

*signoff-3*: frozen outline, SIGNOFF PASS
------------------------------------------

Layout of commit 709bd92 (the outline of RTL freeze, 2,500 x 1,667 um,
``make gds`` at the default thread count, run *route-3*), with the
configuration of 6bdc52e. The first route on this outline left 52
off-grid markers on the TopMetal1 supply taps, whose centres at W/6 - 40
um fell between grid points for W = 2,500; the taps are now rounded to
whole microns, and the route closed with no marker.

::

    PASS  slack        57 of 57 items passed, 141 s
    PASS  ir           2 of 2 items passed, 386 s
    PASS  lvs          11 of 11 items passed, 567 s
    PASS  drc          3 of 3 items passed, 620 s
    SIGNOFF PASS eelpout_iqc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - *signoff-2*
     - *signoff-3*
   * - die
     - 2,520 x 1,680 um
     - 2,500 x 1,667 um
   * - utilization
     - 52.3%
     - 53.0%
   * - cell area, no fill (um2)
     - 905,464
     - 901,947
   * - worst setup slack (ns), func slow
     - +0.539
     - +0.435
   * - worst hold slack (ns)
     - +0.071 (capture, fast)
     - +0.058 (func, fast)
   * - shift and capture setup (ns), slow
     - +5.154
     - +4.921
   * - port skew (ns)
     - 0.572
     - 0.494
   * - clock latency, latest mean (ns)
     - 2.397
     - 2.471
   * - power, workload (mW)
     - 49.95
     - 50.03
   * - static drop (mV)
     - 3.58 (0.30%)
     - 3.60 (0.30%), limit 1.6%
   * - wire length (m), vias
     - 3.60, 446,543
     - 3.61, 456,440
   * - router and DRC markers
     - 0, 0
     - 0, 0

The run took 10 minutes on 12 cores. ``runs/signoff.csv`` now holds its
figures (written with ``--record``). The notes it printed are those of
*signoff-2*.

*signoff-4*: ``make signoff`` from a clean checkout
---------------------------------------------------

A fresh clone of commit 716540b, after ``make ci``, ran ``make signoff``:
the flow from the frozen RTL to the merged GDS, the ten own checks on the
final layout and the whole sign-off run. The layout came out the same as
*route-3* (the same ECO edits and clock figures), and the record check
found every main figure equal to ``runs/signoff.csv``.

::

    own checks: 10 passed, 0 failed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eelpout_iqc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    own checks exit 0, sign-off exit 0

The clone has no locked limits beside it, so the lock check had nothing
to compare; in the working checkout it passes (*signoff-3*).
