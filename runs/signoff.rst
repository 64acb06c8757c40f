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

*signoff-5*: cfg padding ahead of the mux, SIGNOFF PASS
-------------------------------------------------------

Layout of commit e56d45c (run *route-5*, ``make gds`` at 8 layout
threads), signed off in a clone of commit 3ff95bc, which adds the ten
planted SRAM faults and the exact BIST length to the bench. The clone had
no locked limits beside it, so the lock check had nothing to compare.

::

    PASS  slack        57 of 57 items passed, 241 s
    PASS  clocks       36 of 36 items passed, 365 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       10 of 10 items passed, 100 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eelpout_iqc: 30 passed; not applicable: lock, frozen, rebuilt, levels

*signoff-6*: ``make signoff`` on the closing layout
---------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in the working checkout at commit
69c90e1, on the layout of *route-5* (no stage was redone): the twelve own
checks on the final layout, the whole sign-off run with the locked
limits beside it, and the path reports on its parasitics. Every figure
equals that of *signoff-5*, and ``runs/signoff.csv`` now holds this run's
figures.

::

    own checks: 12 passed, 0 failed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        57 of 57 items passed, 144 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       10 of 10 items passed, 105 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eelpout_iqc: 30 passed; not applicable: frozen, rebuilt, levels, record
    own checks exit 0, sign-off exit 0, final paths exit 0

The own checks took 12 minutes and the sign-off run 13, on 15 cores. The
goals check holds the die at 4,167,500 um2, inside the outline goal of
4,160,000 to 4,170,000 um2. The faults check planted a stuck read-data
bit in each SRAM in turn, and the BIST run failed on that memory's
``MBIST_STATUS`` bit alone each time.

.. list-table::
   :header-rows: 1

   * - figure
     - *signoff-3*
     - *signoff-6*
   * - cell area, no fill (um2), utilization
     - 901,947, 53.0%
     - 899,953, 53.0%
   * - worst setup slack (ns), func slow
     - +0.435
     - +0.410
   * - worst hold slack (ns), func fast
     - +0.058
     - +0.022
   * - worst hold slack (ns), shift and capture fast
     - +0.071
     - +0.073
   * - shift and capture setup (ns), slow
     - +4.921
     - +5.243
   * - port skew, worst (ns)
     - 0.494 (``scan_clk3``)
     - 0.108 (``scan_clk3``)
   * - clock latency, latest mean (ns)
     - 2.471
     - 2.347 (``clk_core``)
   * - power, workload (mW)
     - 50.03
     - 49.95
   * - static drop (mV)
     - 3.60 (0.30%)
     - 3.46 (0.29%), limit 1.6%
   * - wire length (m), vias
     - 3.61, 456,440
     - 3.61, 455,027
   * - router and DRC markers
     - 0, 0
     - 0, 0

*release-1.0*: ``make signoff`` from a clean clone of the release
---------------------------------------------------------------------

A fresh clone of commit ea14149 beside the locked limits, with an empty
build folder, ran ``make signoff SIGNOFF_OUT=build/signoff/release-1.0``
at 8 layout threads: synthesis, the flow to the merged GDS, the fourteen
own checks on the final layout (the hand-off views and their bad cases
and the shift-mode drop map among them), the whole sign-off run and the
final path reports. ``make views`` afterwards had nothing to rebuild and
read every view back. The layout is identical to that of *route-5* (the
same final DEF and database, by checksum), and every figure equals that
of *signoff-6*, so the record check passed against ``runs/signoff.csv``
unchanged. The committed views in ``handoff/`` equalled the built ones.

::

    own checks: 14 passed, 0 failed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  slack        57 of 57 items passed, 189 s
    PASS  drc          3 of 3 items passed, 796 s
    PASS  faults       10 of 10 items passed, 55 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eelpout_iqc: 32 passed; not applicable: frozen, levels
    own checks exit 0, sign-off exit 0, final paths exit 0
    exit 0 after 1966 s

.. list-table:: Time taken, 15 cores
   :header-rows: 1

   * - step
     - minutes
   * - synthesis
     - 0.1
   * - layout to the merged GDS
     - 3.2
   * - own checks
     - 14.9
   * - sign-off run
     - 14.2
   * - final path reports
     - 1.3
   * - whole ``make signoff``
     - 32.8

.. list-table:: Main figures against the README's
   :header-rows: 1

   * - figure
     - README (*signoff-6*)
     - *release-1.0*
   * - setup (ns), func / shift and capture, slow
     - +0.410 / +5.243
     - +0.410 / +5.243
   * - hold (ns), func / shift and capture, fast
     - +0.022 / +0.073
     - +0.022 / +0.073
   * - insertion delay, latest (ns)
     - 2.456 (``clk_core``)
     - 2.456 (``clk_core``)
   * - power, workload (mW)
     - 49.95
     - 49.95
   * - static drop, workload / shift (mV)
     - 3.46 / 3.07
     - 3.46 / 3.07
   * - cell area (um2), utilization
     - 899,953, 53.0%
     - 899,953, 53.0%
   * - DRC, LVS, antenna, router markers
     - none
     - none

The run printed the same notes as *signoff-6*. Among them: the kit's
extra DRC rules and density were not run, the SRAMs are black boxes in
DRC and LVS, the extraction rules are nominal only, and 719 of 20,750
compare points of the RTL check rest on 20,000 random cycles rather
than a proof. The own check ``equiv-final`` proves the whole final
netlist equal to the RTL in functional mode.

*release-1.0-bars*: the release bars
------------------------------------

``signoff run signoff/eelpout_iqc.toml --release`` in the same clone, on
the same layout, after ``make signoff``. Nothing was open, and the run
passed every bar.

::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  drc          3 of 3 items passed, 830 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  faults       10 of 10 items passed, 54 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eelpout_iqc: 32 passed; not applicable: frozen, levels
    exit 0 after 894 s

*release-1.1*: ``make signoff`` of both levels from a clean clone
------------------------------------------------------------------

A fresh clone of commit b41a8dc (tag release-1.1) beside the locked
limits, with an empty build folder, ran ``make signoff
SIGNOFF_OUT=build/signoff/release-1.1-block
ECO_SIGNOFF_OUT=build/signoff/release-1.1`` at 8 layout threads. It
built release 1.0 from synthesis, then the ECO layout on its final
database, ran the own checks on both layouts, the whole sign-off run of
each level one after the other, and the final path reports of both. The
release 1.0 layout is identical to that of *release-1.0* (same final DEF
by checksum), and *release-1.1-block* passed its record check against
the release 1.0 rows of ``runs/signoff.csv``. The ECO level ran with
``--record``, which wrote its first rows there.

::

    own checks: 14 passed, 0 failed
    eco own checks: 12 passed, 0 failed
    SIGNOFF PASS eelpout_iqc: 32 passed; not applicable: frozen, levels
    PASS  frozen       5 of 5 items passed, 289 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       10 of 10 items passed, 7 s
    SIGNOFF PASS eelpout_iqc_clip: 32 passed; not applicable: levels, record
    ECO layout exit 0, own checks exit 0 and 0, sign-off exit 0 and 0, final paths exit 0 and 0 (release 1.0 and ECO)
    exit 0 after 3943 s

.. list-table:: Time taken, 15 cores
   :header-rows: 1

   * - step
     - minutes
   * - synthesis and layout of release 1.0 to the merged GDS
     - 4.1
   * - ECO stages and GDS merge
     - 0.5
   * - own checks, both layouts
     - 31.9
   * - sign-off run, ``eelpout_iqc``
     - 14.3
   * - sign-off run, ``eelpout_iqc_clip``
     - 14.4
   * - final path reports, both
     - 0.5
   * - whole ``make signoff``
     - 65.7

The figures of the ECO level against release 1.0 are in the run record
of the clip flag ECO. The ECO level printed the notes of release 1.0,
among them that 621 of 20,780 compare points of its RTL check rest on
20,000 random cycles rather than a proof. The own check ``eco-equiv-final``
proves the whole ECO netlist equal to the patched RTL's synthesis in
functional mode.

*release-1.1-bars*: the release bars of the ECO level
------------------------------------------------------

``signoff run signoff/eelpout_iqc_clip.toml --release`` in the same
clone, on the same layout, after ``make signoff`` had written the ECO
level's rows into ``runs/signoff.csv``. Nothing was open, and the run
passed every bar, the record check now comparing against those rows.

::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  frozen       5 of 5 items passed, 286 s
    PASS  drc          3 of 3 items passed, 835 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       10 of 10 items passed, 13 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eelpout_iqc_clip: 33 passed; not applicable: levels
    exit 0 after 861 s

Final paths
-----------

From ``make final-paths`` on the parasitics of *signoff-6*, and sign-off's
own reports of the same run (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` in its output folder). Slacks in ns.

Worst setup paths, func mode, slow corner:

::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_rst_core.u_test_mux/A1 (internal path endpoint)
    Path Group: path delay
                              3.3000    5.7696 v input external delay
         1   19.8675    0.0461    0.0245    5.7941 v rst_core_n (in)
         1    8.3566    0.0413    0.1267    5.9207 v load_slew11119/X (sg13g2_buf_2)
         ... 16 more buffers, 0.10 to 0.15 ns each ...
                        0.0365    0.0003    7.9230 v u_rst_core.u_test_mux/A1 (sg13g2_mux2_1)
                              8.3330    8.3330   max_delay
                                        0.4100   slack (MET)

    Startpoint: u_corrector.stage3_window[37]$_DFF_P_
    Endpoint: u_corrector.g_product[1].cross_q[22]$_DFF_P_
    Path Group: clk_core
         5   16.5058    0.1114    0.4017    2.8614 v u_corrector.stage3_window[37]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                                            9.4778   data arrival time
                                            0.5319   slack (MET)

    Startpoint: u_tap_update.op_b0[1]$_DFF_P_
    Endpoint: u_tap_update.product0[34]$_DFF_P_
    Path Group: clk_core
         5   21.7629    0.1623    0.4272    2.8737 ^ u_tap_update.op_b0[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                                            9.4952   data arrival time
                                            0.5750   slack (MET)

* ``rst_core_n`` to the reset bypass mux: the bound is one core period
  from the port, and the input delay of 3.3 ns counts from the tree's
  latency, so 2.56 ns are left for 1.2 mm of wire from the south pin at
  x = 1,220 um to the mux at (1,085, 1,194) um, which repair filled with
  17 small buffers (2.1 ns). Next: rebuild that net as two or three
  ``buf_16`` repeaters about 400 um apart, as the SRAM clock branches
  are, which should take about 0.6 ns.
* The corrector's conjugate product and the tap update's product are
  multiplier arrays between two registers, 6.6 ns of logic. Next: a
  larger setup margin for repair on these two register groups, then a
  placement region that keeps each array's cells together. A further
  pipeline stage would be an RTL change.

Worst hold path of each mode:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - slack
     - path
   * - func, fast
     - +0.022
     - ``u_mbist.data_q`` to ``acc_im.u_macro/A_BIST_DIN[0]``
   * - func, slow
     - +0.216
     - the same path
   * - shift, fast
     - +0.073
     - ``acc_re.u_port_b.obs_q[2]`` to ``u_rst_core.meta_n/SCD`` (chain
       neighbours)
   * - shift, slow
     - +0.307
     - ``...g_shadow_tap[0].value[21]`` to ``...g_active[2].value[21]``
       in the corrector's taps
   * - capture, fast and slow
     - +0.073, +0.307
     - the same paths as in shift mode

::

    Startpoint: u_mbist.data_q$_DFFE_PN0P_
    Endpoint: acc_im.u_macro (rising edge-triggered flip-flop clocked by clk_core)
                        0.0165    0.0008    0.9339 ^ u_mbist.data_q$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         2   11.5370    0.0364    0.0599    1.4311 ^ rebuffer12617/X (sg13g2_buf_1)
                        0.0486    0.0007    1.4318 ^ acc_im.u_macro/A_BIST_DIN[0] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                        0.0239    0.0005    1.0583 ^ acc_im.u_macro/A_BIST_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
                                  0.0500    1.1083   clock uncertainty
                                  0.3638    1.4094   library hold time
                                            0.0224   slack (MET)

    Startpoint: acc_re.u_port_b.obs_q[2]$_DFF_P_
    Endpoint: u_rst_core.meta_n$_DFF_P_
         1   22.8866    0.0586    0.1595   13.5197 v acc_re.u_port_b.obs_q[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                        0.0586    0.0018   13.5215 v u_rst_core.meta_n$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                        0.0208    0.0004   13.5507 ^ u_rst_core.meta_n$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500   13.6007   clock uncertainty
                                            0.0729   slack (MET)

* The BIST clock pins of the SRAMs hang on the register tree, not on
  the early SRAM branch, and the macro asks 0.36 ns of hold at the fast
  corner on its BIST data pins. The flow's hold margin of 0.05 ns left
  0.078 ns at global route and 0.022 ns after extraction. Next: a hold
  margin of 0.1 ns on the macros' input pins alone, in the repair after
  the tree and at global route.
* The shift-mode path is a scan hop with no cell between the flops.
  Next: the same 0.1 ns margin on the scan inputs in the shift scenes,
  which costs one delay cell for each such hop.
* The slow-corner hold paths have 0.2 ns or more, and nothing would be
  tried for them.

Hold between scan groups, shift mode, row launching and column
capturing:

.. list-table::
   :header-rows: 1

   * - fast corner
     - ``scan_clk0``
     - ``scan_clk1``
     - ``scan_clk2``
     - ``scan_clk3``
   * - ``scan_clk0``
     - 0.102
     - 18.877
     - 12.691
     - 6.508
   * - ``scan_clk1``
     - 6.398
     - 0.098
     - 19.371
     - 12.673
   * - ``scan_clk2``
     - 12.674
     - 6.413
     - 0.073
     - 18.995
   * - ``scan_clk3``
     - 18.970
     - 12.778
     - 6.471
     - 0.097

.. list-table::
   :header-rows: 1

   * - slow corner
     - ``scan_clk0``
     - ``scan_clk1``
     - ``scan_clk2``
     - ``scan_clk3``
   * - ``scan_clk0``
     - 0.321
     - 19.143
     - 13.142
     - 7.038
   * - ``scan_clk1``
     - 6.677
     - 0.307
     - 20.626
     - 12.988
   * - ``scan_clk2``
     - 13.019
     - 6.685
     - 0.346
     - 19.514
   * - ``scan_clk3``
     - 19.350
     - 13.347
     - 6.908
     - 0.311

Between groups the nearest capture edge is a quarter period (6.25 ns) or
more from the launch, so each slack there is the stagger less the clock
skew between the groups, and no path between groups binds. Nothing would
be tried there. Were the tester's stagger to shrink below a nanosecond,
the groups' mean arrivals (1.94 to 2.16 ns) would be evened first. Inside a group the worst is the scan hop of
``scan_clk2`` (0.073 ns at the fast corner), the same path as the worst
shift hold above.

*release-1.2*: ``make signoff`` of all three levels from a clean clone
-----------------------------------------------------------------------

A fresh clone of commit a197e46 beside the locked limits, with an empty
build folder, ran ``make signoff
SIGNOFF_OUT=build/signoff/release-1.2-block
ECO_SIGNOFF_OUT=build/signoff/release-1.2-clip
COMPACT_SIGNOFF_OUT=build/signoff/release-1.2`` at 8 layout threads. It
built release 1.0 from synthesis, the ECO layout on its final database
and the compact derivative from its own synthesis of the patched RTL,
ran the own checks on all three layouts, the whole sign-off run of each
level one after the other, and the final path reports of all three. The
final DEFs of release 1.0 and of the ECO are identical by checksum to
those of *release-1.1*, and that of the derivative to the layout of
*compact-try3*. The block and the ECO level passed their record checks
against their rows of ``runs/signoff.csv``; the derivative ran with
``--record``, which wrote its first rows there.

::

    own checks: 14 passed, 0 failed
    eco own checks: 12 passed, 0 failed
    compact own checks: 14 passed, 0 failed
    SIGNOFF PASS eelpout_iqc: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS eelpout_iqc_clip: 33 passed; not applicable: levels
    SIGNOFF PASS eelpout_iqc_compact: 31 passed; not applicable: frozen, levels, record
    layouts exit 0 and 0 (ECO, derivative); own checks exit 0, 0 and 0, sign-off exit 0, 0 and 0, final paths exit 0, 0 and 0 (release 1.0, ECO, derivative)
    real 94m23.491s

The sign-off runs took 14.1 (``eelpout_iqc``), 16.9
(``eelpout_iqc_clip``) and 12.3 minutes (``eelpout_iqc_compact``), by
their longest check. The derivative's lines and figures are in the run
record of the compact derivative.

*release-1.2-bars*: the release bars of the derivative
-------------------------------------------------------

``signoff run signoff/eelpout_iqc_compact.toml --release`` in the same
clone, on the same layout, after ``make signoff`` had written the
derivative's rows into ``runs/signoff.csv``. Nothing was open, and the
run passed every bar, the record check comparing against those rows.

::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  drc          3 of 3 items passed, 770 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       10 of 10 items passed, 16 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eelpout_iqc_compact: 32 passed; not applicable: frozen, levels
    real 13m24.125s


*release-1.3*: ``make signoff`` of all four levels from a clean clone
---------------------------------------------------------------------

A fresh clone of commit 9cd14e2 beside the locked limits, with an empty
build folder, ran ``make signoff
SIGNOFF_OUT=build/signoff/release-1.3-block
ECO_SIGNOFF_OUT=build/signoff/release-1.3-clip
COMPACT_SIGNOFF_OUT=build/signoff/release-1.3-compact
SPEED_SIGNOFF_OUT=build/signoff/release-1.3`` at 8 layout threads. It
built release 1.0 from synthesis, the ECO layout on its final database,
the compact derivative and the speed grade from their own synthesis, ran
the own checks on all four layouts, the whole sign-off run of each level
one after the other, the final path reports of all four and the grade's
SRAM path report. The final DEFs of release 1.0, of the ECO and of the
derivative are identical by checksum to those that a clean clone of the
release 1.2 commit (a197e46) builds, and the grade's to that of
*speed-try1*. The three released levels passed their record checks
against their rows of ``runs/signoff.csv``; the grade ran with
``--record``, which wrote its first rows there.

::

    own checks: 14 passed, 0 failed
    eco own checks: 12 passed, 0 failed
    compact own checks: 14 passed, 0 failed
    speed own checks: 19 passed, 0 failed
    SIGNOFF PASS eelpout_iqc: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS eelpout_iqc_clip: 33 passed; not applicable: levels
    SIGNOFF PASS eelpout_iqc_compact: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS eelpout_iqc_135: 31 passed; not applicable: frozen, levels, record
    layouts exit 0, 0 and 0 (ECO, derivative, grade); own checks exit 0, 0, 0 and 0, sign-off exit 0, 0, 0 and 0, final paths exit 0, 0, 0 and 0 (release 1.0, ECO, derivative, grade); SRAM paths exit 0
    real 124m29.906s

The sign-off runs took 13.0 (``eelpout_iqc``), 14.4
(``eelpout_iqc_clip``), 11.6 (``eelpout_iqc_compact``) and 13.3 minutes
(``eelpout_iqc_135``), by their longest check. The grade's lines and
figures are in the speed grade's run record; they equal those of
*speed-try1* on the same layout.

*release-1.3-bars*: the release bars of the speed grade
--------------------------------------------------------

``signoff run signoff/eelpout_iqc_135.toml --release`` in the same
clone, on the same layout, after ``make signoff`` had written the
grade's rows into ``runs/signoff.csv``. Nothing was open, and the run
passed every bar, the record check comparing against those rows.

::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  drc          3 of 3 items passed, 790 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       10 of 10 items passed, 14 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eelpout_iqc_135: 32 passed; not applicable: frozen, levels
    real 13m33.611s

*release-1.4*: make signoff of release 1.4 from a clean clone
-------------------------------------------------------------

A clean clone of f14a2f6, its five layouts built first by their make
targets (release 1.0 beside the power-recovery level, then the ECO, the
derivative and the grade), then ``make signoff``. The final DEFs of
releases 1.0 to 1.3 are identical by checksum to those of
*release-1.3*'s clone, and the power-recovery level's to that of
*lp-h*. The four released levels passed their record checks against
their rows of ``runs/signoff.csv``; the new level ran with
``--record``, which wrote its first rows there.

::

    own checks: 16 passed, 0 failed
    eco own checks: 12 passed, 0 failed
    compact own checks: 14 passed, 0 failed
    speed own checks: 19 passed, 0 failed
    lp own checks: 21 passed, 0 failed
    SIGNOFF PASS eelpout_iqc: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS eelpout_iqc_clip: 33 passed; not applicable: levels
    SIGNOFF PASS eelpout_iqc_compact: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS eelpout_iqc_135: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS eelpout_iqc_lp: 31 passed; not applicable: frozen, levels, record
    lp run checks: 0 failed
    make signoff exit 0 after 8887 s

The sign-off runs took 13.3 (``eelpout_iqc``, run *release-1.4-block*),
15.8 (``eelpout_iqc_clip``, *release-1.4-clip*), 12.4
(``eelpout_iqc_compact``, *release-1.4-compact*), 14.8
(``eelpout_iqc_135``, *release-1.4-135*) and 13.9 minutes
(``eelpout_iqc_lp``, *release-1.4*), by their longest check. Release
1.0's own checks now include the shift-mode proof and its case. The new
level's lines and figures are in the power-recovery run record.

*release-1.4-bars*: the release bars of the power-recovery level
----------------------------------------------------------------

``signoff run signoff/eelpout_iqc_lp.toml --release`` in the same
clone, on the same layout, after ``make signoff`` had written the
level's rows into ``runs/signoff.csv``. Nothing was open, and the run
passed every bar, the record check comparing against those rows.

::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       10 of 10 items passed, 14 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eelpout_iqc_lp: 32 passed; not applicable: frozen, levels
    exit 0 after 963 s

*release-1.5*: make signoff of release 1.5 from a clean clone
-------------------------------------------------------------

A clean clone of 699b71e beside the locked limits, its five layouts
built first by their make targets (release 1.0, the ECO, the derivative,
the grade and the power-recovery level), then ``make signoff
SIGNOFF_OUT=build/signoff/release-1.5-block
ECO_SIGNOFF_OUT=build/signoff/release-1.5-clip
COMPACT_SIGNOFF_OUT=build/signoff/release-1.5-compact
SPEED_SIGNOFF_OUT=build/signoff/release-1.5
LP_SIGNOFF_OUT=build/signoff/release-1.5-lp``, on 12 cores while the
extra-rule runs of the grade and the power-recovery level took the other
three. Every level's test modes read its own layout's port groups. The
final DEFs of 1.0, 1.1, 1.2 and 1.4 are identical by checksum to those
of *release-1.4*'s clone (997e2fdd, 3a4217b0, 7db4a1ab, 000ac355), and
the grade's (04515eb6) to that of its rebuild *speed131* in the working
tree. The grade's rows had left ``runs/signoff.csv``, so its run took
``--record`` and wrote release 1.3.1's figures; the derivative compared
against the rows of *compact-groups-record*.

::

    own checks: 18 passed, 0 failed
    eco own checks: 16 passed, 0 failed
    compact own checks: 17 passed, 0 failed
    speed own checks: 22 passed, 0 failed
    lp own checks: 22 passed, 0 failed
    SIGNOFF PASS eelpout_iqc: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS eelpout_iqc_clip: 33 passed; not applicable: levels
    SIGNOFF PASS eelpout_iqc_compact: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS eelpout_iqc_135: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS eelpout_iqc_lp: 32 passed; not applicable: frozen, levels
    lp run checks: 0 failed
    make signoff exit 0 after 9186 s

The sign-off runs took 14.0 (``eelpout_iqc``, run *release-1.5-block*),
16.0 (``eelpout_iqc_clip``, *release-1.5-clip*), 11.8
(``eelpout_iqc_compact``, *release-1.5-compact*), 14.2
(``eelpout_iqc_135``, *release-1.5*) and 16.9 minutes
(``eelpout_iqc_lp``, *release-1.5-lp*), by their longest check. The
grade's lines (*release-1.5*): setup +0.244 ns (func, slow,
``rst_core_n`` to its synchronizer's first stage), hold +0.048 ns (func,
fast, ``u_mbist.address[4]`` to ``acc_re.u_macro/A_BIST_ADDR[4]``),
shift and capture setup +7.287 ns and hold +0.069 ns, output setup
+1.050 ns; power 56.97 mW on the workload at the typical corner; drop
0.340% (4.08 mV); clocks 6,018 pins, port skew 0.165 ns at most; drc on
the main rules, lvs, antennas and routing clean. The test-mode and rule
deck record gives the rest of release 1.5.


*release-1.3.1-bars*: the release bars of the speed grade 1.3.1
---------------------------------------------------------------

``signoff run signoff/eelpout_iqc_135.toml --release`` in the same
clone, on the same layout, after *release-1.5* had written the grade's
rows into ``runs/signoff.csv``, on 6 cores beside the power-recovery
level's run. Nothing was open, and the run passed every bar; its drc
check read the main rules, as a release of over 10,000 cells does (the
extra rules are ``make extra-rules``'s, runs *extra-1.0* to
*extra-1.4*).

::

    PASS  drc          3 of 3 items passed, 1090 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       10 of 10 items passed, 22 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eelpout_iqc_135: 32 passed; not applicable: frozen, levels
    exit 0 after 1276 s


*release-1.6*: make signoff of release 1.6 from a clean clone
-------------------------------------------------------------

A clean clone of b5bb3b0 beside the locked limits, its six layouts built
first by their make targets (the derivative first, then release 1.0,
the ECO, the compact derivative, the grade and the power-recovery
level), in 191 s. Before ``make signoff`` the clone was brought to
2229875, which changes only the derivative's two Liberty views in
``handoff/cap512/`` and records: the views of b5bb3b0 came from the
layout before one clock pad left ``acc_up``'s branch, and sign-off's
rebuilt check would have failed on them. Then ``make signoff
SIGNOFF_OUT=build/signoff/release-1.6-block
ECO_SIGNOFF_OUT=build/signoff/release-1.6-clip
COMPACT_SIGNOFF_OUT=build/signoff/release-1.6-compact
SPEED_SIGNOFF_OUT=build/signoff/release-1.6-135
LP_SIGNOFF_OUT=build/signoff/release-1.6-lp
CAP512_SIGNOFF_OUT=build/signoff/release-1.6-cap512``, beside the
derivative's two extra-rule runs. The final DEFs of 1.0, 1.1, 1.2,
1.3.1 and 1.4 equal ``tests/released_defs.md5`` (997e2fdd, 3a4217b0,
7db4a1ab, 04515eb6, 000ac355), every final GDS repeats, and the
derivative's run took ``--record`` and wrote its rows of
``runs/signoff.csv``.

::

    build/layout/final.def: OK
    build/eco/layout/final.def: OK
    build/compact/layout/final.def: OK
    build/speed/layout/final.def: OK
    build/lp/layout/final.def: OK
    OK   changed checksum: exit 1, build/layout/final.def: FAILED
    OK   build/cap512/layout/final.gds repeats: sha256 ac191374ecd7821a
    OK   time stamps: two merges of build/layout/final.def differ (5012cbac074ff26d, 7b9ddb37d0c80d08)
    own checks: 18 passed, 0 failed
    eco own checks: 16 passed, 0 failed
    compact own checks: 17 passed, 0 failed
    speed own checks: 22 passed, 0 failed
    lp own checks: 22 passed, 0 failed
    cap512 own checks: 18 passed, 0 failed
    SIGNOFF PASS eelpout_iqc: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS eelpout_iqc_clip: 33 passed; not applicable: levels
    SIGNOFF PASS eelpout_iqc_compact: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS eelpout_iqc_135: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS eelpout_iqc_lp: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS eelpout_iqc_cap512: 31 passed; not applicable: frozen, levels, record
    make signoff exit 0 after 8710 s

The sign-off runs took 12.6, 12.6, 9.7, 11.3, 10.8 and 9.6 minutes by
their longest check (``eelpout_iqc`` to ``eelpout_iqc_cap512``). The
derivative's lines (*release-1.6-cap512*): setup +0.269 ns (func, slow,
in the corrector's product stage), hold +0.093 ns (func, fast), shift
and capture setup +6.317 ns and hold +0.100 ns; power 48.48 mW on the
workload at the typical corner; drop 0.321% (3.85 mV); faults 12 of 12;
drc on the main rules, lvs, antennas and routing clean. The run record
of the derivative gives the rest.
