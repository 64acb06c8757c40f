Compact derivative (release 1.2)
================================

``eelpout_iqc_compact`` is release 1.1's function in a slot of 2,250 by
1,500 um. It synthesizes the patched RTL of the ECO level (``rtl/`` with
``eco/rtl.patch``, ``CONJ_TAPS`` = 3; the netlist is byte for byte the
ECO level's) and runs the block's stage scripts with the settings file
``flow/compact.tcl``, in ``build/compact``, at 8 layout threads. The kept
floorplan is derived in the implementation plan, section "Compact
derivative: floorplan as built". This record gives the floorplans that
were tried, then the trees, the route, closure and sign-off.

Commands, from the project's root::

    make compact-placed compact-trial_cts compact-trial_route
    make compact-gds compact-image compact-final-image
    make compact-congestion compact-openings compact-bands
    make compact-own-checks
    signoff run signoff/eelpout_iqc_compact.toml --out build/signoff/RUN

The floorplans that were dropped ran from copies of
``flow/compact.tcl`` with the changes named below, each in a folder of
its own (``make grt trial_route LEVEL_SETTINGS=COPY LAYOUT_DIR=FOLDER``
with the derivative's synthesis and patched RTL). Their settings are not
committed; the change to the committed file is given for each.

Floorplans tried
----------------

Congestion is counted twice: from the router's own overflow line in the
stage's log (gcell edges over the adjusted capacity and the tracks by
which they exceed it, quoted in ``tools/checks.mk``; the router adds
that all of them still have free tracks), and by
``flow/congestion_map.py`` from the congestion report (gcells with
usage over capacity, and the sum of the excess). Each stage routes
globally three times: after the trees, after repair on the routes and
after antenna repair. The router writes no report, and no overflow line,
when no gcell is over capacity. Timing is the flow's own, at the slow
(setup) and fast (hold) corners in functional mode, on placement
estimates (placed) or global routes (after the last repair of stage 9).

.. list-table::
   :header-rows: 1
   :widths: 12 28 14 16 14 16

   * - run
     - floorplan
     - trial route (router's line)
     - stage 9, three routes (router's line)
     - timing placed / stage 9 (ns)
     - kept?
   * - *compact-fp1*, *compact-fp1b*
     - the plan's rows: N ``cap_buf0 cap_buf1 cap_buf2``, M1
       ``cap_buf3 fft_bank0``, M2 ``acc_re acc_im``, S ``acc_up
       fft_bank1 acc_lo``; openings of rows N and S at the corridor's east
       end. fp1b: hold margin 0.10 ns
     - 6 edges, 6 tracks
     - 9 / 7 / 8 edges, 10 / 9 / 9 tracks (fp1b); final map: 8 gcells,
       excess 9, all at the corridor's east end
     - setup +0.808 placed; +0.875 / hold +0.105 (fp1b)
     - no: overflow at the corner of ``fft_bank0``
   * - *compact-fp1c*
     - fp1b with a partial blockage of at most 30% cells over the
       straight channel through the corridor (x 1,425.7 to 1,536.5 um,
       from row M2 to 40 um above row M1)
     - not run
     - 12 / 13 / 12 edges, 12 / 13 / 13 tracks; final map: 12 gcells,
       excess 13, a column at x = 1,536 um along the blockage's edge
     - +0.794 / hold +0.078
     - no: worse, the blockage walled cells against the macro edge
   * - *compact-fp2*
     - the plan's rows, openings of rows N and S at the corridor's west
       end (``cap_buf1`` and ``fft_bank1`` set 10 um west of their east
       neighbours)
     - 1 edge, 1 track
     - 2 / 2 / 3 edges, 2 / 2 / 3 tracks; final map: 3 gcells, excess 3,
       all at the north-west corner of ``fft_bank0``
     - +0.652 / +0.701 / hold +0.099
     - no: overflow at the corner of ``fft_bank0``; ``scan_clk1``
       2.547 ns latest
   * - *compact-fp3*
     - fp1b with row M1 swapped: ``fft_bank0`` west, ``cap_buf3`` east
     - 1 edge, 1 track
     - 2 / 2 / 2 edges, 2 / 2 / 2 tracks; final map: 2 gcells, excess
       2, at the north-east corner of ``fft_bank0``
     - +0.651 / +0.815 / hold +0.101
     - no: the overflow follows ``fft_bank0``
   * - *compact-fp4*
     - ``fft_bank0`` in row N between ``cap_buf0`` and ``cap_buf1``,
       over the corridor; ``cap_buf2`` in row M1 east; openings at the
       corridor's east end
     - none
     - none in any of the three routes (no report written, no overflow
       line)
     - +0.780 / +0.836 / hold +0.087
     - yes

Why. The plan's rows put ``fft_bank0`` at one end of row M1, with its
pins on the north edge, facing band 1. The butterfly sits in the
corridor, so all its traffic with that bank, read and write data of both
ports, turned the bank's corner between band 1 and the corridor. Moving
the openings away from that corner (fp2) took the overflow from 8 gcells
to 3, all of them still at the corner; moving the bank to the other end
of row M1 (fp3) moved the overflow with it. A density cap over the
channel (fp1c) only pushed cells against the macro's edge. In fp4 the
two FFT banks stand over and under the corridor, in the edge rows,
facing bands 1 and 2, and the butterfly reaches each straight across a
band; the capture buffer ``cap_buf2``, which the FFT only reads, takes
the corner. No gcell is over capacity in the trial route or in any of
the three global routes of stage 9. Its setup slack after repair on the
routes (+0.836 ns) is 0.04 ns below fp1b's and above the others'.

Clocks at the balance stage (placement estimates, slow corner), latest
register arrival:

.. list-table::
   :header-rows: 1

   * - run
     - ``clk_core``
     - ``clk_cfg`` minus ``clk_core`` (means)
     - scan clocks
     - hold cells after the trees
   * - *compact-fp1b*
     - 2.568 ns
     - +0.027 ns
     - 2.244 to 2.382 ns
     - 3,237 um2
   * - *compact-fp1c*
     - 2.366 ns
     - +0.022 ns
     - 2.000 to 2.222 ns
     - 368 um2
   * - *compact-fp2*
     - 2.478 ns
     - +0.050 ns
     - 2.150 to 2.547 ns
     - 2,453 um2
   * - *compact-fp3*
     - 2.463 ns
     - +0.009 ns
     - 2.020 to 2.149 ns
     - 947 um2
   * - *compact-fp4*
     - 2.434 ns
     - +0.023 ns
     - 2.068 to 2.217 ns
     - 4,289 um2

In fp2 the clock pins came close to the group muxes and the tree
builder's trunk of ``clk_core`` was two nets long; both were at their
share of loads before the last SRAM branch was tapped, and the branch
stage stopped (``invalid command name ""``). The stage now puts a tap
buffer on the trunk net with the fewest loads where no trunk net has
room, and prints it. No level built since has needed one; release 1.0
rebuilt identical with the change.

Pictures: ``runs/compact/fp1_placed.png`` and ``fp1_routed.png`` (fp1b,
routed), ``fp1_channel_placed.png``, ``fp2_placed.png`` and
``fp3_placed.png``, and the congestion map of each one's last global
route, ``fp1_congestion.png``, ``fp1_channel_congestion.png``,
``fp2_congestion.png`` and ``fp3_congestion.png`` (grey macros, red
horizontal and blue vertical overflow, green the corridor and the two
openings). The kept floorplan's are ``runs/eelpout_iqc_compact_placed.png``,
``runs/eelpout_iqc_compact.png`` and
``runs/eelpout_iqc_compact_congestion.png``, which shows no congested
cell. fp2 to fp4 were judged at global route and not routed in detail;
fp1b was routed, with no router or DRC marker, and signed off apart from
the record (below).

.. image:: eelpout_iqc_compact_congestion.png
   :width: 480

The congestion map was seen to stop on a bad input: given no report and
a log with an overflow line (fp3's), it exits 1 with "tells of
overflow", and given no report and no log it exits 1 too. The signal
count of the openings exits 1 on a missing DEF.

Trial tree
----------

Before the rows were accepted, ``make compact-trial_cts`` built a tree
on the placed fp4 with the tree builder alone (no SRAM branches, no
padding): ``clk_core`` 1.922 ns mean and 1.974 ns latest over 5,785
sinks, ``clk_cfg`` 0.890 and 0.905 ns over 106, against the limit of
3.0 ns. The padded trees below stay within it.

Layout of the kept floorplan
----------------------------

Placement (``make compact-placed``): 56,793 cells, 853,710 um2 of
standard cells, 64.4%; setup +0.780 ns at the slow corner on placement
estimates, before the trees. The floorplan and scan check passes with
the derivative's targets (``make compact-check-floorplan``): die 2,250 x
1,500 um, 64.4% against at most 67%, no cell in a halo, 10 macros in
their rows and orientations, bands of 370.0 and 324.0 um, 197 pins on
their edges and layers, eight chains of 753 and 754 flops (0.13%) in
their groups, no chain ending on a synchronizer's first stage, every
clock sink below its group mux and every scan flop on ``scan_en``.

Trees (stage 7, placement estimates)::

    clk_core registers   5765  mean 2.384  earliest 2.287  latest 2.434 ns  limit 3.0 ns
    clk_cfg  registers    106  mean 2.407  earliest 2.389  latest 2.421 ns  limit 3.0 ns
    clk_cfg mean behind clk_core mean by 0.023 ns (aim within 0.10 ns)

and every SRAM lead in its window of 0.90 to 1.00 ns.

Global route (stage 9), worst setup/hold in ns per scene after the last
repair::

    antennas  slow 0.836/0.199  fast 3.314/0.087  shift_slow 5.499/0.345
              shift_fast 11.045/0.093  capture_slow 5.499/0.345  capture_fast 11.045/0.093
    cell area 910173.8 um2

Detailed route: the router counts no violation, and the antenna check
none. The ECO stage of the SRAM leads on the extracted
routes changed one branch (``cap_buf0``, lead 1.000 ns, its pad
resized), and every lead then lay in 0.927 to 0.979 ns. The layout
stages took 4 minutes at 8 threads.

Signals through the openings of the routed layout (``make
compact-openings``)::

    opening      x1 um    x2 um     y um  signals  clocks  tracks  share
    corridor     712.9   1536.5    810.1      637      48    3430  20.0% of the tracks on Metal2 and Metal4
    north       1425.7   1536.5   1322.1      101       1     460  22.2% of the tracks on Metal2 and Metal4
    south       1408.0   1553.8    261.4       61       9     606  11.6% of the tracks on Metal2 and Metal4

Cell density by band, routed (``make compact-bands``): band 1 55.1%,
band 2 49.6%, corridor 50.0%, openings of rows N and S 9.7% and 5.2%.

.. image:: eelpout_iqc_compact.png
   :width: 480

Closure
-------

The first routed derivative (fp1, the block's hold margin of 0.05 ns)
passed timing at sign-off with a hold slack of only +0.010 ns at the
fast corner, on ``in_data[7]`` to its input register (run
*compact-try1*, ``--only timing,electrical,layout,ir,clocks``: 15 checks
passed, setup +0.568 ns). The estimates before routing read about
0.04 ns more than extraction on such short port paths. With a margin of
0.10 ns (fp1b, run *compact-hold-try*, ``--only slack,electrical,clocks``)
hold was +0.073 ns and setup +0.751 ns, for 1,700 um2 more of hold
cells, so the derivative keeps 0.10 ns (``flow/compact.tcl``). The
whole sign-off run of fp1b (*compact-try2*) passed 31 checks and failed
only ``record``, since ``runs/signoff.csv`` had no row of the new level
yet, which the release run's ``--record`` writes.

Sign-off of the kept floorplan
------------------------------

The whole sign-off run of fp4 before the release (*compact-try3*, on
the layout of commit d9a2981 in the working folder) passed 31 checks and
failed only ``record``, as *compact-try2* did: ``runs/signoff.csv`` had
no row of ``eelpout_iqc_compact``. Its lines:

* slack: setup +0.792 ns (func, slow; ``fft_bank1.u_port_a.rdata_q[18]``
  to ``u_stats.prod_rr[30]``), hold +0.047 ns (func, fast;
  ``u_mbist.address[4]`` to ``fft_bank0.u_macro/A_BIST_ADDR[4]``); shift
  and capture setup +5.914 ns, hold +0.093 ns;
* ir: 0.311% (3.73 mV) at most 1.6%, at ``clock_sram_acc_im_repeater1``;
* power: 49.43 mW on the workload at the typical corner;
* clocks: 5,891 clock pins, port skew 0.086 ns at most 0.5 ns;
  ``clk_core`` mean 2.340 ns and ``clk_cfg`` 2.330 ns at the slow corner;
* electrical: no pin over its limit; largest fanout 8 (at most 8);
* drc: 590 KLayout rules, no marker (the kit's extra rules left out, as
  at the other levels); lvs: 11 of 11; routing: 0 of 61,202 signal nets
  open, 0 violations;
* size: 48,533 cells, buffers and ties aside (at most 96,000);
* equiv: 71 of 71 outputs and 6,031 of 6,031 registers' next states
  proved equal to the synthesized netlist;
* bench, coverage (99.1% of lines, 98.7% of branches), mutants (93.3%,
  95.0% of control), gatesim, crossings, faults (10 of 10) and rebuilt
  (8 of 8 views of ``handoff/compact``) all passed.

The release run's figures follow under Release runs.

Release runs
------------

*release-1.2*: ``make signoff`` from a clean clone of commit a197e46
built all three levels, the derivative's final DEF identical by
checksum to that of *compact-try3*, and gave SIGNOFF PASS for
``eelpout_iqc_compact`` with 31 checks (``record`` not applicable: the
run wrote the level's first rows with ``--record``), after 14 of 14 own
checks on its layout and its final path reports. Every figure above
came out the same: setup +0.792 ns, hold +0.047 ns, 49.43 mW, static
drop 3.73 mV, cell area 910,157 um2, wire 3,235,769 um; the own checks
gave the clock, drop, chain and path figures of *compact-own-3* and
*compact-try3* to the last digit. The whole run of three levels took
94.4 minutes on 15 cores.

*release-1.2-bars*: ``signoff run signoff/eelpout_iqc_compact.toml
--release`` in the same clone and on the same layout, after the rows
were written: SIGNOFF PASS, 32 checks, the record check 18 of 18
against those rows, in 13.4 minutes. The kit's extra DRC rules and
density were not run, as the run notes, and as at the other levels.

Before and after
----------------

The plan's floorplan as first closed (fp1b, run *compact-try2*, with the
derivative's hold margin) against the kept one (fp4, *compact-try3*).
Clock figures are from the own clock report on extracted routes, the
rest from sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - fp1b, the plan's rows
     - fp4, kept
   * - cells over capacity, last global route
     - 8 gcells, excess 9 (the router: 8 edges, 9 tracks)
     - none
   * - setup, func slow / shift and capture slow (ns)
     - +0.751 / +6.691
     - +0.792 / +5.914
   * - hold, func fast / shift and capture fast (ns)
     - +0.073 / +0.095
     - +0.047 / +0.093
   * - ``clk_core`` mean / latest (ns)
     - 2.458 / 2.568
     - 2.337 / 2.419
   * - ``clk_cfg`` mean minus ``clk_core`` mean (ns)
     - +0.070
     - +0.055
   * - hold cells, share of cell area
     - 0.50%
     - 0.68%
   * - wire length
     - 3.385 m
     - 3.236 m
   * - cell area, fillers aside (um2)
     - 903,736
     - 910,157
   * - power, workload (mW)
     - 49.91
     - 49.43
   * - static drop, workload (mV)
     - 3.28
     - 3.73
   * - port skew (ns)
     - 0.066
     - 0.086

fp4 trades 0.026 ns of functional hold at the fast corner (still on an
SRAM BIST address pin, as in releases 1.0 and 1.1) and 0.8 ns of shift
setup, which has over 5.9 ns left, for a route with no overflow, 0.15 ns
less insertion delay on ``clk_core`` and 4% less wire.

What failed or was not checked
------------------------------

* fp1 closed with 0.010 ns of hold at the fast corner; the hold margin
  of 0.10 ns mended it (Closure).
* fp2 stopped in the clock stage, where the tree's trunk had no net with
  room for an SRAM branch; the stage now adds a tap buffer.
* fp1c, fp2 and fp3 were judged at global route only; they were not
  routed in detail or signed off.
* Band 1's height was not varied: 370 um against the 361 um of equal
  density by the unit estimate. The placed densities (band 1 50.8%,
  band 2 47.6%, corridor 46.7%) left no reason to try another.
* The signal count of the openings counts nets whose vertical wires
  cross a cut on Metal2 or Metal4, not the tracks each uses.
* The chain dump's new path for a merged test-mode gate is exercised by
  the capture check and its two bad cases on this netlist; no bad case
  was drawn for that path alone.
* As at the other levels: the kit's extra DRC rules and metal density,
  equivalence in shift mode, corner-specific extraction (both SPEF
  views are nominal), dynamic drop and netlist simulation with delays
  were not run. Timing at the fast corner uses the SRAM model at -55 C.
