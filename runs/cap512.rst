512-word derivative eelpout_iqc_cap512
=======================================

Release 1.6 adds ``eelpout_iqc_cap512``: release 1.1's function, ports,
clocks, modes and chains with the four 256x32 capture buffers in two
512x32 macros, in a die of its own at 53% (the Eelpout-IQC
implementation plan, Release 1.6 floorplan as built). This record gives
the floorplan trial, the outline's derivation, closure by class, the
sign-off figures against release 1.1, the power difference by cause and
what failed or was not checked.

Floorplan trial
---------------

The plan's floorplan keeps the block's four rows, now with two macros
each: ``cap_buf01`` and ``cap_buf23`` in row N (R0), the FFT banks in
row M1 (MX), ``acc_re`` and ``acc_im`` in M2 (R0) and ``acc_up`` and
``acc_lo`` in S (MX). Run *cap512-trial* laid it out on the plan's trial
die of 2,450 by 1,633 um, through routing, and was judged at placement
and global route:

* Placed, the standard cells were 836,331 um2 (51.3% with the macros).
  The worst placed path at the slow corner was +0.244 ns, from
  ``fft_bank1``'s read register to a square of the statistics unit
  (``u_stats.square_upper_im[29]``), a path of the block too.
* The trial tree (``make cap512-trial_cts``) gave ``clk_core`` a mean of
  1.870 ns and 1.931 ns latest over 5,640 sinks, and ``clk_cfg`` 0.002 ns
  ahead of it, within 0.1 ns.
* The last global route left one gcell edge one track over the router's
  adjusted capacity, with free tracks, and none over the real capacity.
  Repaired at global route, setup was +0.501 ns at the slow corner and
  hold +0.080 ns at the fast one. Detailed routing ended with no
  violation.

Since the floorplan met timing and routed with no overflow, the plan's
first alternative (three rows, one of them with three macros) was not
tried.

Outline
-------

The trial's routed cells, fillers aside, were 883,168 um2, 2.0% under
release 1.1's 901,323 um2 (``flow/report_bands.py`` on the final DEF,
counted as for the block). With the macros' 1,096,434 um2 at 53%, the
core must hold 3,735,098 um2, and with W = 1.5 H and the block's insets
(W - 20)(H - 80) = 3,735,098 um2 gives H = 1,625.0 um. The die is
2,437.5 by 1,625 um, 3,960,938 um2, inside the locked window of
3,920,000 to 4,005,000 um2 and 5.0% under the block's. On that die
(runs *cap512-b* to *cap512-f*) the routed cells are 883,932 um2 and
utilization is 53.1%.

.. list-table:: Trial and kept outline
   :header-rows: 1

   * - run
     - die (um)
     - placed cells (um2)
     - placed utilization
     - worst placed path, slow (ns)
     - routed cells (um2)
     - routed utilization
   * - *cap512-trial*
     - 2,450 x 1,633
     - 836,331
     - 51.3%
     - +0.244
     - 883,168
     - 52.6%
   * - *cap512-f* (kept)
     - 2,437.5 x 1,625
     - 837,153
     - 51.9%
     - +0.458
     - 883,932
     - 53.1%

The congestion map of the kept layout (``runs/eelpout_iqc_cap512_congestion.png``,
``make cap512-congestion``) shows 6 gcell edges one track over the
adjusted capacity, at the north-west corner of ``fft_bank1``, and no
edge over the real one. ``make cap512-openings`` counts the routed nets
through each gap; the plan gives the table.

Closure by class
----------------

Setup and hold. Every run on the kept die met both at the flow's
estimates. Sign-off (*cap512-c*, then *cap512-g* on the kept layout)
gives +0.269 ns of setup at the slow corner and +0.093 ns of hold at the
fast one. Hold cells are 449 (4,104 um2, 0.46% of cell area; the limit
is 8%).

SRAM clock lead. On *cap512-c*'s extracted routes ``acc_up``'s lead was
0.894 ns, under the window of 0.90 to 1.00 ns, and the own clock report
failed. The routed stage's edits reached at most 0.898 ns (a larger
pad). Two changes were tried:

* Run *cap512-e* padded the register trees until the least lead was
  0.05 ns inside the window on estimates, where the block asks 0.01 ns.
  The leads on extracted routes spread wider, from 0.887 to 0.991 ns,
  with three under the window, because the tree stage then padded the
  FFT banks' branches down to its limit. The change was dropped.
* The routed stage may now also take one pad out of a branch (run
  *cap512-f*). Taking one of ``acc_up``'s pads out gave 0.970 ns; the
  leads are 0.907 to 0.970 ns on extracted routes. No earlier level's
  lead left the window, so their routed stage made no edit and their
  final DEFs are unchanged.

An earlier attempt (run *cap512-d*) aimed the SRAM branches above the
window's centre, which changed nothing, since ``acc_up`` is the latest
SRAM and no branch of it is padded in the tree stage.

Hold between the domains. Repair aims at 0.17 ns of hold between
``clk_core`` and ``clk_cfg``. On sign-off's parasitics (``make
cap512-final-paths``) the worst hold is 0.207 ns from ``clk_core`` to
``clk_cfg`` and 0.276 ns the other way at the fast corner, so a
``clk_cfg`` edge may come 0.207 ns late and 0.276 ns early (at least
0.104 and 0.155 ns are asked). Setup between the domains is 3.407 and
1.365 ns at the slow corner.

Routing. No overflow over the real capacity, no router violation, no
antenna violation, and sign-off's routing, DRC (main rules), LVS and
antenna checks pass.

Test logic. Eight chains of 732 and 733 flops (0.14%), each clocked by
its group alone. The capture check's fold case took its register from
``cap_buf0``, which the level lacks; it now takes ``cap_buf01`` on this
level (``CAPTURE_FOLD_CUT_MACRO``), as the shift drop's SRAM enable case
does (``IR_CASE_MACRO``).

Sign-off figures against release 1.1
-------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (*release-1.1*)
     - ``eelpout_iqc_cap512`` (*release-1.6-cap512*)
   * - die
     - 2,500 x 1,667 um, 4,167,500 um2
     - 2,437.5 x 1,625 um, 3,960,938 um2
   * - macros
     - ten, 1,180,200 um2
     - eight, 1,096,434 um2
   * - cell area, routed, fillers aside
     - 901,323 um2
     - 883,932 um2
   * - utilization
     - 53.0%
     - 53.1%
   * - setup, func, slow
     - +0.411 ns
     - +0.269 ns
   * - hold, worst, fast
     - +0.022 ns
     - +0.093 ns
   * - ``clk_cfg`` may come early / late
     - 0.155 / 0.104 ns
     - 0.276 / 0.207 ns
   * - insertion delay, latest, core / cfg
     - 2.455 / 2.339 ns
     - 2.321 / 2.139 ns
   * - cfg against core tree, means
     - -0.004 ns
     - -0.007 ns
   * - SRAM clock lead
     - 0.919 to 0.980 ns
     - 0.907 to 0.970 ns
   * - hold cells
     - 0.18% (198 cells)
     - 0.46% (449 cells)
   * - power, workload, typical
     - 50.05 mW
     - 48.48 mW
   * - static drop, full load
     - 3.46 mV, 0.29%
     - 3.85 mV, 0.32%
   * - static drop, shift
     - 3.08 mV, 0.26%
     - 2.89 mV, 0.24% (VDD; VSS 2.56)
   * - shift power at 40 MHz
     - 31.7 mW
     - 29.93 mW
   * - scan chains
     - 752 to 758 flops
     - 732 and 733 flops
   * - wire length
     - not recorded here
     - 3,229,829 um

Excerpts of *release-1.6-cap512* are at the end of this record.

Power against release 1.1
-------------------------

The breakdown below was made on *cap512-c* (48.50 mW), whose layout the
kept one (48.48 mW) changes only by one clock pad taken out of
``acc_up``'s branch; the split itself was read from the two runs'
instance tables, activity and netlists with scripts that are not part of
the project, and no make target repeats it.

.. list-table:: Workload power by cause (mW, sign-off's weighing)
   :header-rows: 1

   * - cause
     - release 1.1
     - derivative
     - difference
   * - capture macros, clock rises with the memory enable high (access energy)
     - 0.791
     - 1.076
     - +0.285
   * - capture macros, clock rises with the memory enable low (idle, BIST clocks included)
     - 0.579
     - 0.308
     - -0.271
   * - capture macros, data-in, address and enable pins, outputs and leakage
     - 0.650
     - 0.325
     - -0.325
   * - clock tree, SRAM clock leads and multiplexers of the capture macros
     - 0.564
     - 0.201
     - -0.363
   * - clock tree, ``clk_core`` leaf buffers
     - 4.448
     - 4.309
     - -0.139
   * - clock tree, trunk and the rest (other leads, gated subtrees, ``clk_cfg``)
     - 4.721
     - 4.218
     - -0.503
   * - capture path and collars (registers, clock gates and logic)
     - 0.947
     - 0.767
     - -0.180
   * - repair buffers
     - 3.078
     - 3.108
     - +0.030
   * - remainder (registers and logic of the other units)
     - 23.849
     - 23.764
     - -0.085
   * - FFT and accumulator banks
     - 10.420
     - 10.420
     - 0.000
   * - total
     - 50.047
     - 48.496
     - -1.551

The capture macros account for -0.31 mW, the clock tree for -1.00 mW
and the capture path's own cells for -0.18 mW. The remaining -0.05 mW
comes from repair and placement.


Capture macros
~~~~~~~~~~~~~~

Sign-off charges each macro clock rise by the state of that port's
memory, write and read enables. It weighs each state by the product of
the three pins' separate duties. We split the macros' power by those
states, with the duties of the two runs and the clock pin energies of
the Liberty. The split gives sign-off's figure for each macro instance
to within 0.1 uW.

In the workload the capture macros take 8,586 writes and 8,192 stage-1
reads, in both levels. That is 0.131 writes and 0.125 reads a cycle over
all capture macros. One rise costs:

.. list-table:: Clock rise energy (pJ, typical corner)
   :header-rows: 1

   * - state
     - 256x32
     - 512x32
     - difference
   * - write
     - 33.45
     - 42.32
     - +8.87
   * - read
     - 26.01
     - 36.01
     - +10.00
   * - idle, read enable high
     - 0.302
     - 0.323
     - +0.021

With the reads and writes counted as they occur (joint states, as
``flow/sram_energy.py`` counts them), the capture accesses cost 0.919 mW
in release 1.1 and 1.210 mW in the derivative, +0.290 mW. Sign-off's
weighing gives +0.285 mW. Release 1.1 drives the read enable as the
inverse of the write enable, so the product of the duties puts almost
every write in the read state or the read-and-write state. Both levels
are undercounted by 0.13 mW in the same way, and the difference is
nearly unchanged.

The idle rises fall by 0.271 mW by either weighing. Eight clock pins
fewer (four functional and four BIST pins, whose read enables are high
while idle) save 0.290 mW at 0.302 pJ a rise. The eight pins that remain
cost 0.323 pJ a rise instead of 0.302 pJ, which adds 0.019 mW.

The data-in pins were not in the plan's estimate, and they save more
than the access energy adds. ``u_capture.data_q`` follows the input
stream on every cycle and drives the data-in pins of every capture
macro, so each bit toggles on about half the cycles, whether a capture
is running or not. Each toggle charges about 0.083 pJ of internal
energy in either macro, with the memory enable high or low. The four
macros of release 1.1 draw 0.636 mW on these pins and the two of the
derivative 0.318 mW. Address and enable pins add 0.012 and 0.005 mW.
Leakage is 0.638 uW in both levels, since one 512x32 leaks as much as
two 256x32.

Clock tree
~~~~~~~~~~

.. list-table:: Clock tree (cells, mW)
   :header-rows: 1

   * - part
     - cells, release 1.1
     - cells, derivative
     - release 1.1
     - derivative
     - difference
   * - SRAM clock leads and multiplexers, capture macros
     - 26
     - 10
     - 0.564
     - 0.201
     - -0.363
   * - ``clk_core`` leaf buffers
     - 498
     - 492
     - 4.448
     - 4.309
     - -0.139
   * - ``clk_core`` trunk
     - 154
     - 127
     - 2.557
     - 2.010
     - -0.547
   * - SRAM clock leads, FFT banks
     - 12
     - 8
     - 0.256
     - 0.188
     - -0.068
   * - subtrees of the capture read-data and observation gates
     - 100
     - 50
     - 0.015
     - 0.016
     - +0.000
   * - other gated subtrees
     - 1,389
     - 1,394
     - 1.103
     - 1.188
     - +0.085
   * - ``clk_cfg``, accumulator leads, other multiplexers, scan
     - 98
     - 98
     - 0.790
     - 0.816
     - +0.026

Removing sinks saves little by itself:

* The derivative has 128 read-data flops and 32 observation flops fewer.
  They sit behind gates that open on 1.6% and 3.1% of cycles (read data)
  or never (observation), so their subtrees cost 0.015 mW in either
  level.
* The free-running ``clk_core`` sinks fall from 2,086 to 2,065 (12 collar
  and read-flag flops, 8 clock gates and 4 BIST clock pins fewer, 3 other
  flops more). The leaf level has 6 buffers and 0.22 pF of wire fewer.
  Together that is -0.139 mW.
* Each macro has its own SRAM clock lead, the buffer chain that sets the
  lead of 0.9 to 1.0 ns. Two capture macros instead of four need two
  chains instead of four, with 8 cells instead of 22 and 0.28 pF of
  wire instead of 0.99 pF. That saves 0.363 mW, more than the macros'
  idle clock pins do.

The trunk accounts for most of the rest. It has 27 buffers fewer (six of
them ``sg13g2_buf_16``) and 3.45 pF of wire instead of 4.73 pF, and one
level fewer at its deepest. The die is 2,437.5 by 1,625 um
against 2,500 by 1,667 um, 5.0% less area, and the macros stand two to a
row. We did not separate the smaller die from the tree builder's own
choices, which would need both trees built on one placement.

Capture path and collars
~~~~~~~~~~~~~~~~~~~~~~~~

The capture macros' units fall by 0.194 mW and ``u_capture`` rises by
0.013 mW.

.. list-table:: Capture path (cells, mW)
   :header-rows: 1

   * - part
     - release 1.1
     - derivative
     - difference (mW)
   * - collar and read-flag flops (free-running)
     - 36
     - 24
     - -0.067
   * - observation flops
     - 64
     - 32
     - -0.046
   * - read-data flops
     - 256
     - 128
     - -0.009
   * - clock gates
     - 16
     - 8
     - -0.014
   * - logic that feeds these registers
     - 489
     - 266
     - -0.057
   * - ``u_capture`` registers and logic
     -
     -
     - +0.013

The observation flops fold the write data, which toggles on every cycle,
so they save more than their number suggests. The read-data flops save
little, because each remaining flop is loaded twice as often. The two
write enables and address bit 8 make ``u_capture`` slightly larger.

Repair and remainder
~~~~~~~~~~~~~~~~~~~~

Repair buffers fall from 8,386 to 8,221 and draw 0.030 mW more. Setup
repair draws less (5,893 to 5,456 buffers, -0.135 mW), while fanout
repair (669 to 793, +0.163 mW) and hold repair (198 to 449, +0.080 mW)
draw more. Slew and port buffers give -0.077 mW. The other units'
registers and logic move by up to 0.17 mW each with placement, in both
directions (``u_corrector`` -0.167 mW, ``u_stats`` +0.082 mW), and net to
-0.085 mW. Most of that is switching power. Signal wire capacitance at
the typical corner falls from 509 to 445 pF, and clock net wire from 30.6
to 26.1 pF. Leakage of all cells falls from 13.94 to 13.74 uW.

Against the plan
~~~~~~~~~~~~~~~~

The Eelpout-IQC implementation plan (Release 1.6, Pins, power and
clocks) expects +0.4 mW for the larger accesses and -0.3 mW for eight
fewer idle clock pins, with leakage unchanged.

* The energy per access holds: +8.87 pJ a write and +10.00 pJ a read.
  The total is +0.29 mW and not +0.4 mW. At about 9.5 pJ, +0.4 mW would
  need 0.35 accesses a cycle, and the workload has 0.257.
* The idle estimate holds: -0.27 mW. The remaining pins' higher idle
  energy takes back 0.02 mW of the -0.29 mW.
* The macros' leakage is unchanged, as planned.
* The plan leaves out three larger savings. The data-in pins give
  -0.33 mW, two SRAM clock leads fewer give -0.36 mW, and the smaller
  ``clk_core`` trunk gives -0.55 mW.
* The plan counts the capture path's dropped cells for area only. They
  save another 0.18 mW.


Faults, mutants and BIST
------------------------

* Every run of release 1.1's locked bench passes on the level's RTL and,
  in sign-off's gate-level check, on its final netlist: latency 8,
  snapshot 4,800 cycles, no input stall, ``mbist_done`` on the 10,249th
  edge after a start during a capture and after 10,247 cycles idle.
* Sign-off's faults check runs twelve SRAM faults on the level:

  .. list-table::
     :header-rows: 1

     * - fault
       - ``MBIST_STATUS``
     * - cell at word 37, bit 5 of ``cap_buf01`` stuck at 1 (chain 0's half)
       - 001
     * - cell at word 421, bit 18 of ``cap_buf01`` stuck at 0 (chain 1's half)
       - 002
     * - cell at word 200, bit 29 of ``cap_buf23`` stuck at 0 (chain 2's half)
       - 004
     * - cell at word 346, bit 11 of ``cap_buf23`` stuck at 1 (chain 3's half)
       - 008
     * - read-data bit 22 of ``cap_buf23``'s port B stuck at 0
       - 00C
     * - address bit 8 of ``cap_buf01`` held at 0 on both ports
       - 003
     * - the block's stuck read-data bits of ``fft_bank0`` to ``acc_lo``
       - 010 to 200, one bit each

  The locked bench prints bits 0 to 3 with the block's buffer names
  (``cap_buf0`` to ``cap_buf3``).
* The mutant draw catches 28 of 30 and 19 of 20 (bars met). The three
  survivors are release 1.1's (``signoff/pending``).
* The level's RTL asserts in simulation that a capture write and an FFT
  stage-1 read never meet in one macro on one edge. A forced overlap in
  a scratch copy made it fail on a workload run; synthesis keeps no cell
  of it.
* The locked bench's BIST request during a capture comes with the stream
  stopped, so no capture write is in flight. ``make
  cap512-bist-capture`` raises the request on the edge that takes sample
  1, 100 or 255 of chain 0 and sample 100 of chain 3 with the stream
  running: the writes in flight land on the first and second edge after
  the start, before the hand-over on the fourth, and ``mbist_done``
  rises on the 10,249th. Its five one-line cases each fail it.

Reproducible GDS
----------------

The GDS merge writes no time stamps. ``make gds-repeat`` merges every
level's final DEF again and compares the file by checksum: all six
repeat. Its case merges one DEF twice with time stamps, a second apart,
and the checksums differ. The derivative's final GDS has sha256
ac191374ecd7821a in the working tree and in the release clone.

``make extra-rules`` on the derivative ran the kit's main and extra
rules (``-D decks=full``, 862 rules) on that GDS twice, each run naming
the checksum before and after:

.. list-table::
   :header-rows: 1

   * - run
     - GDS
     - sha256
     - markers
     - time
   * - *extra-cap512-wt*
     - working tree, layout *cap512-f*
     - ac191374ecd7821a
     - 0
     - 8,939 s
   * - *extra-1.6-cap512*
     - release clone, beside *release-1.6*
     - ac191374ecd7821a
     - 0
     - 8,991 s

What failed or was not checked
------------------------------

* The plan's alternative floorplan was not tried.
* *cap512-c* and the first own checks failed on ``acc_up``'s lead
  (0.894 ns) and on the capture fold case, which named ``cap_buf0``;
  both are mended above.
* The band heights were kept equal. Band 1 holds 41.2% of its area in
  cells and band 2 28.8%; no trial moved the boundary.
* The power split by cause comes from scripts outside the project, on
  *cap512-c*, not on the release run.
* The drain-cycle write of a BIST request during a capture is checked in
  RTL simulation only (``make cap512-bist-capture``), not on the final
  netlist.
* The specification gives no edge up to which a BIST request still
  abandons a capture. On the RTL, a start sampled on the edge that takes
  the capture's last sample, or one edge later, abandons it; from two
  edges later the snapshot goes on and BIST waits for its end. No bench
  checks that boundary.

Excerpts of the release runs
----------------------------

*release-1.6-cap512* (``make signoff``, with ``--record``):

::

    PASS  slack        57 of 57 items passed, 158 s
    PASS  power        4 of 4 items passed, 268 s
    PASS  ir           2 of 2 items passed, 361 s
    PASS  drc          3 of 3 items passed, 576 s
    PASS  lvs          11 of 11 items passed, 550 s
    PASS  faults       12 of 12 items passed, 14 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... die_area_um2=3.9609e+06 cell_area_um2=8.8393e+05 power_mw=48.484
      setup_slack_ns=0.26905 hold_slack_ns=0.092598 excepted_endpoints=16236
    SIGNOFF PASS eelpout_iqc_cap512: 31 passed; not applicable: frozen, levels, record

*release-1.6-cap512-bars* (``signoff run --release``, same clone):

::

    PASS  drc          3 of 3 items passed, 582 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       12 of 12 items passed, 18 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eelpout_iqc_cap512: 32 passed; not applicable: frozen, levels

*extra-1.6-cap512* (``make extra-rules``, release clone):

::

    extra rules: eelpout_iqc_cap512 started on build/cap512/layout/final.gds, sha256 ac191374ecd7821a
    extra rules: eelpout_iqc_cap512 ended on build/cap512/layout/final.gds, sha256 ac191374ecd7821a
    PASS  drc          3 of 3 items passed, 8991 s
    extra rules: exit 0
