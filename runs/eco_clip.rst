Clip flag ECO
=============

Release 1.1 adds the clip flags to the routed database of release 1.0 by
a functional ECO (the implementation plan, Release 1.1 ECO). The start
is ``build/layout/final.odb`` of the release 1.0 flow, which make still
builds unchanged: in *release-1.1-block* its final DEF has the same
checksum as in every earlier build of this session, and its sign-off
figures equal those of *release-1.0*. Three scripted stages follow, each
saving a database, and then the GDS merge. Times are from the release
run *release-1.1* (``make signoff`` from a clean clone of commit
b41a8dc, tag release-1.1):

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
     - time
   * - 12_clip_netlist
     - ``eco/clip_netlist.tcl``
     - the netlist change, placement on free sites, clock leaves, reset
       and scan enable trees, scan stitch, chain walk, fanout check
     - 1 s
   * - 13_clip_route
     - ``eco/clip_route.tcl``
     - incremental global route of the touched nets, timing of the new
       logic in six scenes, repair if one misses, detailed route, fill
     - 14 s
   * - final
     - ``eco/clip_final.tcl``
     - final database, DEF and netlists
     - 2 s

Netlist change
--------------

Sign-off's frozen check compares the ECO layout with the release 1.0
DEF. No start cell moved, changed size or went, and the ports, pin
shapes, pin order and outline are unchanged::

    PASS  frozen       5 of 5 items passed, 289 s
    figures: cells_added=77 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=198

.. list-table:: Cells added
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``sg13g2_sdfrbpq_1``
     - 10
     - four flags, the clear's seen flop, toggle and four mask bits
   * - ``sg13g2_a21o_1``
     - 10
     - flag next state (4), read data bits 3:0 (4), saturation test (2)
   * - ``sg13g2_and3_1``
     - 10
     - chain decode (4), write and read decode, write fire, clear command
       and request
   * - ``sg13g2_nand2_1``
     - 8
     - mask gating of the clear (4), saturation test, write decode
   * - ``sg13g2_and2_1``
     - 6
     - clip of a valid beat, read fire, read gating, response and ``ID``
       overrides
   * - ``sg13g2_inv_1``
     - 6
     - chain bits, decode and reset polarity
   * - ``sg13g2_mux2_1``
     - 6
     - mask load (4), write and read response bit 1
   * - ``sg13g2_nand4_1``, ``sg13g2_nor4_1``, ``sg13g2_nor3_1``, ``sg13g2_nor2_1``
     - 4, 4, 3, 4
     - saturation test and address decode
   * - ``sg13g2_xor2_1``
     - 2
     - toggle change and toggle next state
   * - ``sg13g2_or2_1``
     - 1
     - ``ID`` bit 9
   * - ``sg13g2_buf_4``
     - 2
     - new clock leaves
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold on the clear toggle's link to the core side
   * - total
     - 77
     - 

Synthesis gives the patched RTL 57 more logic cells than release 1.0
(48,543 against 48,486, buffers and ties aside; ``make eco-count``), so
the ECO level's goal allows 114 added cells. The ECO added 77. The
script touched 166 nets (created or reconnected), and sign-off counts 198
nets with changed wires, because the router also moved some neighbours'
wires. The largest fanout of a touched net is 8, the kit's limit
(``make eco-fanout``).

Each new flop joined a clock leaf of its own clock with a free load
within 60 um of the leaf's driver. The leaves near the flags were full,
so the first flag got a new leaf buffer on the parent net of the nearest
leaf, the second another one, and the other two flags joined the first
new leaf:

.. list-table::
   :header-rows: 1

   * - register
     - leaf
     - distance to its driver
   * - flags 0 and 1
     - new leaf buffers on ``clknet_6_20__f_clk_core_group1``
     - beside the flop
   * - flags 2 and 3
     - the first new leaf
     - 42.9 and 37.2 um
   * - clear seen flop
     - a ``clk_core`` group 1 leaf, 5 sinks then
     - 29.8 um
   * - clear toggle and mask bits
     - four ``clk_cfg`` group 3 leaves, 3 to 5 sinks then
     - 11.3 to 17.3 um

The five core flops went into chain 3 (group 1) and the five
configuration flops into chain 6 (group 3), each ahead of the nearest
flop of its group, at most 16.7 um away. The chains are now 752 to 758
flops long, 0.80% apart. The walk over all eight chains after the
stitch found every scan flop on exactly one chain.

The picture shows where the cells went: logic red, registers blue, clock
buffers green, on the die with the SRAMs drawn in blue and the other
cells in grey (``make eco-map``). Most of the new logic lies between the
stage 6 sum registers and the register file in the upper logic band;
the read decode sits by the AXI read inputs in the north-east, where one
gate moved 50.3 um for want of a free site nearer.

.. image:: eco_clip_cells.png

Timing
------

After the incremental global route, the paths through the new cells had
at least 2.213 ns of setup slack and 0.101 ns of hold slack in every
scene, against a hold margin of 0.05 ns, so repair did not run::

    new logic     slow 2.213/0.388  fast 4.979/0.101  shift_slow 6.830/0.388  shift_fast 11.516/0.101  capture_slow 6.830/0.363  capture_fast 11.516/0.101
    no scene misses on the new logic, so nothing is repaired

A first layout without the delay cell (commit 1b4c185) had 0.053 ns of
hold at the fast corner on the direct link from the clear toggle to its
seen flop on the core side. That was met, but it was all a ``clk_cfg``
edge could come early at its port, against 0.155 ns in release 1.0. One
``sg13g2_dlygate4sd3_1`` on that link restored the release 1.0 figure.

Sign-off on the extracted routes, release 1.0 (*release-1.1-block*,
equal to *release-1.0*) against release 1.1 (*release-1.1*), in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, 1.0
     - setup, 1.1
     - hold, 1.0
     - hold, 1.1
   * - func
     - slow
     - +0.410
     - +0.411
     - +0.216
     - +0.216
   * - func
     - typical
     - +2.093
     - +2.094
     - +0.090
     - +0.090
   * - func
     - fast
     - +3.059
     - +3.060
     - +0.022
     - +0.022
   * - shift
     - slow
     - +5.243
     - +5.252
     - +0.307
     - +0.311
   * - shift
     - typical
     - +8.933
     - +8.938
     - +0.173
     - +0.173
   * - shift
     - fast
     - +11.020
     - +11.023
     - +0.073
     - +0.073
   * - capture
     - slow
     - +5.243
     - +5.252
     - +0.307
     - +0.311
   * - capture
     - fast
     - +11.020
     - +11.023
     - +0.073
     - +0.073

The worst paths are those of release 1.0: in setup, from the core reset
synchronizer to the output stage's count of beats in flight, and in
functional hold, at the SRAM BIST data pins. Between the domains (``make
final-paths``, ``reports/paths_core_cfg.rpt``):

.. list-table::
   :header-rows: 1

   * - launch to capture
     - corner
     - setup, 1.0
     - setup, 1.1
     - hold, 1.0
     - hold, 1.1
   * - ``clk_core`` to ``clk_cfg``
     - slow
     - 3.646
     - 3.350
     - 0.322
     - 0.312
   * - ``clk_cfg`` to ``clk_core``
     - slow
     - 0.775
     - 0.750
     - 0.516
     - 0.515
   * - ``clk_core`` to ``clk_cfg``
     - fast
     - 6.244
     - 6.050
     - 0.105
     - 0.104
   * - ``clk_cfg`` to ``clk_core``
     - fast
     - 5.182
     - 5.173
     - 0.155
     - 0.155

Clocks, power and drop
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - ``clk_core`` mean / latest, slow (ns)
     - 2.327 / 2.456
     - 2.328 / 2.455
   * - ``clk_cfg`` mean / latest, slow (ns)
     - 2.323 / 2.337
     - 2.324 / 2.339
   * - ``clk_cfg`` mean minus ``clk_core`` mean (ns)
     - -0.005
     - -0.004
   * - scan clocks, latest (ns)
     - 2.038 to 2.263
     - 2.042 to 2.263
   * - SRAM clock leads (ns)
     - 0.919 to 0.980
     - 0.919 to 0.980
   * - port skew (ns)
     - 0.108
     - 0.107
   * - power, workload, typical (mW)
     - 49.95
     - 50.05
   * - static drop, workload (mV)
     - 3.46
     - 3.46
   * - static drop, shift, VDD / VSS (mV)
     - 2.91 / 3.07 at 31.68 mW
     - 2.94 / 3.08 at 31.74 mW
   * - cell area (um2), utilization
     - 899,953, 52.97%
     - 901,323, 53.00%

Sign-off
--------

From the release run (*release-1.1*), the lines of the ECO level's
sign-off that the change could move::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  electrical   28 of 28 items passed, 212 s
    PASS  slack        57 of 57 items passed, 218 s
    PASS  frozen       5 of 5 items passed, 289 s
    PASS  gatesim      24 of 24 items passed, 299 s
    PASS  clocks       36 of 36 items passed, 328 s
    PASS  routing      6 of 6 items passed, 451 s
    PASS  ir           2 of 2 items passed, 471 s
    PASS  rtl          7 of 7 items passed, 775 s
    PASS  drc          3 of 3 items passed, 845 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       10 of 10 items passed, 7 s
    SIGNOFF PASS eelpout_iqc_clip: 32 passed; not applicable: levels, record

The record check had nothing to compare, because this run wrote the ECO
level's first figures into ``runs/signoff.csv`` (``--record``). The own
checks on the ECO layout passed, twelve of twelve, among them the clock
report, equivalence with the patched RTL in functional and capture mode,
the reset simulation with each reset alone, the scan flush (1,580
cycles, eight chains) and capture, and the shift-mode drop.

Failed runs and what they decided
---------------------------------

* *clip-try1*, ``--only`` of the logic, timing and layout checks on the
  first ECO layout: structure, crossings, equivalence and frozen could
  not run, because each gate and its output net had the same name and
  the netlist reader keeps cells and nets in one name space (``Cannot add
  cell `\eco_clip_all_ones_i' because a signal with the same name was
  already created``). The outputs are now named ``eco_clip_NAME_out``.
  Placement, electrical, slack, antenna and clocks passed.
* *clip-try2* and *clip-try3* ran the remaining checks on the renamed
  layout, all passing, before the delay cell went in.

Not checked
-----------

* Shift-mode equivalence, as in release 1.0. The new scan links are
  exercised only by the scan flush and capture simulations of the ECO
  netlist, without cell delays.
* Four mutants of the new logic cannot be seen at the ports and were
  not drawn as targeted mutants, for the reasons in the verification
  plan (section Release 1.1): the flags are zero whenever the cfg reset
  gating, the realignment after a core reset or the read gating in core
  reset would matter.
* The ECO's own bad cases for the fanout listing and the reset bench
  ran. The release 1.0 bad cases of the other own checks were not run
  again on the ECO layout, since the checks are the same code.
* The kit's extra DRC rules and metal density were not run, as for
  release 1.0.
