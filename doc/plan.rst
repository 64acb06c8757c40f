Eelpout-IQC implementation plan
===============================

The block is one flat level with ten two-port SRAMs that carry most of
its area. The floorplan follows the data flow: samples cross the block
from the west pins to the east pins in an upper logic band, the capture
buffers and FFT banks face that band, and the accumulators face a lower
band that holds the statistics, the tap update, the analyzer control and
the BIST sequencer. Function, formats and modes are in the Eelpout-IQC
specification; this note derives the sizes, the floorplan, the clocking
and the power grid.

Size
----

The specification estimates about 32,000 instances plus the ten SRAM
macros, and leaves the conjugate tap count (``CONJ_TAPS``, 3 to 5) to be
set once trial synthesis gives the area. Every tap count synthesized
above the estimate, so the RTL default is 3, the smallest accepted
setting (run record on the block's size). As built at that setting, the
block has 48,476 logic cells after synthesis, counted as sign-off's size
check counts them (buffers, ties and macros aside), which is 52% over the
estimate. The routed layout holds 59,791 standard cells, fillers aside,
and the ten macros (run *route-5*).

The synthesized cells by unit (run *unit-size-1*, ``make unit-size``):

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells
     - flops
     - cell area (um2)
   * - input stage
     - 1,731
     - 246
     - 25,752
   * - corrector
     - 11,773
     - 1,550
     - 174,474
   * - output stage
     - 945
     - 250
     - 18,455
   * - capture
     - 234
     - 74
     - 5,008
   * - FFT
     - 5,984
     - 385
     - 71,914
   * - statistics
     - 7,035
     - 391
     - 83,359
   * - tap update
     - 15,781
     - 2,003
     - 228,013
   * - analyzer control
     - 398
     - 98
     - 7,638
   * - registers and command transfer
     - 1,041
     - 103
     - 14,015
   * - BIST sequencer and collars
     - 1,074
     - 97
     - 14,785
   * - SRAM port sharing, enables and read registers
     - 1,980
     - 660
     - 44,497
   * - SRAM observation flops, fold gates and their clock gates
     - 494
     - 160
     - 12,877
   * - reset synchronizers
     - 6
     - 4
     - 236
   * - total
     - 48,476
     - 6,021
     - 701,022

The flat netlist cannot be split by name, because only its registers,
clock gates, macros and two reset multiplexers keep a hierarchical name
(6,141 of 50,033 cells). The table therefore comes from a second
synthesis that keeps every module but optimizes across the borders before
it groups the cells into them. Apart from buffers, it has the same cells
as the flat synthesis, master for master, and the same 6,021 register
names, so the units add up to 48,476 with no difference. It has 433 more
buffers, which the count leaves out. The port sharing at the top level and the SRAM wrappers' enables form
one row, because the grouping puts the same multiplexers on either side
of that border. The observation row takes every gate whose outputs reach
only observation flops, wherever the grouping put it (76 of them sat at
the top level).

The tap update and the corrector hold 57% of the logic. The estimate
assumed a smaller update than the gradient form of the specification's
Tap update section, which needs the scaled powers, two weighted products
per pair and tap, a divider and 24-bit working taps. The statistics unit
has eight 16 x 16 multipliers. Sharing them over two cycles a pair would
save about 3,500 cells by estimate within the snapshot budget. That is
area recovery, and it stays open.

The layout adds the scan and clock cells and the repair. The figures
below come from the final netlist of the closing layout, commit e56d45c
(run *route-5*, signed off in *signoff-6*), counted by ``make unit-size``.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - cell area (um2)
   * - scan flops in place of the plain flops
     - 6,021, none added
     - 87,396 more than the plain flops
   * - lockup latches
     - 0
     - 0
   * - group and SRAM clock multiplexers
     - 15
     - 299
   * - clock tree buffers, SRAM clock branches and clock pads
     - 2,262
     - 41,263
   * - hold buffers and delay cells
     - 224
     - 2,090
   * - repair buffers and inverters
     - 8,011
     - 59,863
   * - port buffers
     - 151
     - 1,277
   * - scan output buffers
     - 6
     - 54
   * - gates remapped by repair
     - 71
     - 724
   * - tie cells, mostly at SRAM pins
     - 1,581 (10 after synthesis)
     - 11,474
   * - synthesized cells removed or replaced
     - 1,528 buffers and 944 other cells
     - 

No lockup latch is needed, because no scan chain crosses a group. The
50,023 standard cells of synthesis, less the 2,472 removed and plus the
12,240 added cells and extra ties, give the 59,791 of the layout, with a
cell area of 899,728 um2. The layout of commit a9cace2 (*signoff-4*),
with the cfg padding after its mux, had 59,954 cells and 453 hold cells.

Outline
-------

We size the core at 53% utilization, counted as standard cells (no fill)
plus macros over the core area.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - 256x32 macro
     - 702.83 x 136.97 um, 96,267 um2
     - kit LEF
   * - 512x32 macro
     - 685.49 x 219.77 um, 150,650 um2
     - kit LEF
   * - macro area
     - 1,180,200 um2
     - 6 x 96,267 + 4 x 150,650
   * - standard cells, routed
     - 905,464 um2
     - no fill, after the trees, repairs and antenna diodes (sign-off
       run *signoff-2*, on the trial die)
   * - core
     - 2,479.68 x 1,583.82 um = 3.927 mm2
     - (1,180,200 + 905,464) / 0.53 = 3.935 mm2 at 1.5 to 1 for the
       die, snapped to the site and row grid
   * - die
     - 2,500 x 1,667 um
     - core inset 40 um north and south, 10 um east and west

The north and south insets carry the supply taps and the TopMetal1 edge
bars. The outline was set three times. The plan's trial die of 2,450 x
1,633 um assumed 32,000 logic cells. The first full synthesis gave
48,576 at the smallest tap count, so the die was recomputed from the
placed cell area to 2,520 x 1,680 um (51.1% placed, 52.3% routed). At
RTL freeze it was recomputed from the first routed cell area, as follows,
and is now held.

With W = 1.5 H and the insets, (W - 20)(H - 80) = 3,935,215 um2 gives
1.5 H^2 - 140 H - 3,933,615 = 0, so H = 1,666.7 um and W = 2,500.1 um.
We take 2,500 x 1,667 um. The core then starts at (10.08, 41.58) um, the
first site and row inside the insets, and spans 5,166 sites of 0.48 um
and 419 rows of 3.78 um, which is 53.1% for the routed cells of
*signoff-2*.

Macro rows
----------

Every macro has its pins on one long edge, on Metal2 (the bottom edge in
R0). We place four rows so that each pin edge faces a logic band.

.. list-table::
   :header-rows: 1

   * - row, north to south
     - macros, west to east
     - orientation
     - pins face
     - core y (um, from the core's bottom edge)
   * - N
     - ``cap_buf0``, ``cap_buf1``, ``cap_buf2``
     - R0
     - south, band 1
     - 1,446.9 to 1,583.8
   * - M1
     - ``cap_buf3``, ``fft_bank0``, ``fft_bank1``
     - MX
     - north, band 1
     - 879.7 to 1,016.7
   * - M2
     - ``acc_re``, ``acc_im``
     - R0
     - south, band 2
     - 649.9 to 869.7
   * - S
     - ``acc_up``, ``acc_lo``
     - MX
     - north, band 2
     - 0 to 219.8

* Rows N and M1 hold three 256x32 macros (2,108.5 um). The outer two sit
  flush with the core's east and west edges, which leaves two channels of
  185.6 um for the AXI wires and the band-to-band crossing.
* Rows M2 and S hold two 512x32 macros each, flush with the core's edges,
  which leaves a centre gap of 1,108.7 um. The gap joins the two bands and
  brings in the test ports and the clocks.
* Rows M1 and M2 stand back to back, 10 um apart, because neither has
  pins on that side.
* Each band is then (1,583.82 - 2 x 136.97 - 2 x 219.77 - 10) / 2 =
  430.2 um tall.
* Halos are 20 um to start.

Placement regions
-----------------

Band 1 holds the real-time spine (input stage, corrector, output stage)
from the west pins to the east pins, with the capture unit and the FFT.
Band 2 and the centre gap hold the statistics, the tap update, the
analyzer control and the BIST sequencer. The configuration domain sits in
band 1 at the mouths of the north channels. The placer is left free
inside these limits, since the pins and the macro pin edges already pull
each unit into its band.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - placement
   * - west
     - ``in_valid``, ``in_ready``, ``in_data``, ``in_chain``
     - along band 1
   * - east
     - ``out_valid``, ``out_ready``, ``out_data``, ``out_chain``
     - along band 1
   * - north
     - ``s_axi_*``, ``clk_cfg``, ``rst_cfg_n``
     - in the two channel mouths, ``clk_cfg`` at the centre of its group
   * - south
     - ``clk_core``, ``rst_core_n``, ``scan_clk0`` to ``scan_clk3``
     - side by side at the centre
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``mbist_start``, ``mbist_done``, ``mbist_fail``
     - in the centre gap, beside the clocks

Pins use Metal2 to Metal5, on the manufacturing grid.

Clocking
--------

``clk_core`` and the four scan clocks enter side by side at the south
centre. The scan stage splits the placed scan flops into four regions of
equal count (first at the median x, then each half at its median y) and
puts one clock mux per functional clock of a region at the region's
corner nearest the die centre, selecting ``scan_clkg`` when ``test_mode``
is high. The groups are numbered 0 south-west, 1 north-west, 2
south-east and 3 north-east, and the configuration domain falls wholly in
one of them. Every clock sink, SRAM clock pins included, lies below such a
mux, so the trees below the muxes serve all three modes with the same
skew, and the functional and scan trunks run together from the south
centre to each mux.

``clk_cfg`` enters at the north centre beside the AXI pins. Its tree is
padded to within 0.1 ns of the core tree, because paths between the two
domains are timed as synchronous paths with one core period.

Insertion delay is at most 3.0 ns at the slow corner on every clock. The
farthest sink is about 2.7 mm of wire from its port (the north-west
corner of band 1 from the south centre), so we build a trial tree at the
placed stage and use a strong trunk on Metal5.

The SRAM clock pins are taken from an earlier branch, 0.9 to 1.0 ns ahead
of the register leaves, with a slew limit at those pins. The macros'
hold requirement at the slow corner is about 1.0 ns on ``DIN`` and ``BM``
and 0.9 ns on ``ADDR`` at ordinary slews, so the early branch covers
about 3,000 input pins without hold buffers and also gives the read
path its margin (the read from ``A_CLK`` to ``A_DOUT`` takes 6.9 ns at
the slow corner).

Clock trees as built
--------------------

The trees follow the plan above with three changes that the first trees
showed to be needed.

* The group muxes' outputs arrive about 1.0 ns after the clock ports, and
  the register trees below them take another 1.3 ns. An SRAM branch from
  its group mux therefore reached the far SRAMs 0.1 to 0.6 ns ahead of
  the registers, not 0.9. Each SRAM now has a clock mux of its own
  (``clock_mux_sram_*``, selecting its group's scan clock under
  ``test_mode`` as the group muxes do), fed from the ``clk_core`` and
  scan trunks at the point that reaches it soonest, then a ``buf_16``
  and repeaters at most 400 um apart along the way, and a ``buf_8``
  beside its clock pins. The SRAM clock pins are still below a mux of
  their group in every mode, but no longer below the group mux at the
  region's corner.
* The register trees are padded after their group muxes, one group a
  round, until the latest SRAM leads the mean register arrival by at
  least 0.91 ns, and each SRAM branch is padded by the buffer size that
  brings it nearest the window's centre. Routing moves the leads by up
  to 0.1 ns against the placement estimates, and by up to 0.05 ns
  against global routes, so an ECO on the routed database mends a lead
  that leaves the window.
* The cfg tree below its mux is about 0.7 ns shorter than a core group's.
  Each clock is padded ahead of the cfg mux, where no other clock passes:
  ``clk_cfg`` on the mux's functional input to the core tree's mean, and
  the group's scan clock on its test input, in a shift-mode stage of its
  own, to the mean of the rest of its group. Each round tries every
  buffer size and keeps the one that comes nearest, so the last step is
  a fraction of a buffer. The cfg mux takes its scan clock from the same
  trunk net as its group's core mux. With the ``clk_cfg`` padding after
  the mux, as first built, the cfg registers came 0.6 ns late in the
  test modes and ``scan_clk3`` spread over 0.67 ns.

The design is one flat level, so the timing of sign-off, the flow and
these reports is already flat: there is no block model or budget between
levels to reconcile.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - register to register, core
     - 8.333 ns
     - less 0.25 ns uncertainty and 5% derate on each side
   * - SRAM read to register (512x32)
     - about 0.8 ns of wire, 1.7 ns with the early SRAM clock
     - 8.333 - 6.56 x 1.05 - 0.25 - setup
   * - SRAM read to register (256x32)
     - about 2.1 ns, 3.0 ns with the early SRAM clock
     - 8.333 - 5.26 x 1.05 - 0.25 - setup
   * - SRAM input hold, slow corner
     - about 1.0 ns required
     - met by the 0.9 to 1.0 ns early branch
   * - decimator inputs
     - 8.333 - 3.3 = 5.0 ns inside the block
     - input register at the west pins
   * - channel filter outputs
     - 8.333 - 3.75 = 4.6 ns inside the block
     - output register at the east pins
   * - AXI4-Lite
     - 16.666 - 9.2 = 7.5 ns inside the block
     - registered readies and responses
   * - scan ports, shift and capture
     - 25 - 10 = 15 ns inside the block
     - 
   * - shift, between groups
     - bounded by one scan period (25 ns) in place of the stagger, hold
       timed
     - no chain crosses a group; a plain false path would leave the
       paths with no bound
   * - insertion delay
     - 3.0 ns, every clock
     - cfg tree within 0.1 ns of the core tree
   * - placed timing, slow corner
     - worst slack within 5% of the period (-0.42 ns)
     - before the flow goes on to the tree
   * - hold buffers
     - under 8% of cell area, over all modes
     - 

Power grid
----------

The grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1
vertical straps. The Metal5 straps also cross the SRAMs' Metal4 supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) through a macro grid. Signals
stay on Metal1 to Metal5, and TopMetal2 belongs to the chip.

The block's supply pins are only the six taps per net that the chip
feeds through TopMetal2: TopMetal1 squares of 30 um on the die edge, VDD
centred at x = W/6 - 40, W/2 - 40 and 5W/6 - 40 um rounded to whole
microns (377, 1,210 and 2,043 um for W = 2,500) and VSS at the same
sites plus 40 um, on the
north and south edges. TopMetal1 bars along the north and south edges,
inside the 40 um insets, spread each tap's current across its third of
the width.

We expected 60 to 90 mW at full load, that is 50 to 75 mA, or 4 to 6 mA
a tap. The workload measures 50.0 mW at the typical corner (run
*signoff-6*), about 42 mA or 7 mA a tap, with a static drop of 3.5 mV. The drop limit of 2% at 1.25 times full-load power is 1.6% of 1.2 V
(19 mV) at the measured full-load power, which is what sign-off runs.
The shift-mode drop, with every chain shifting random data at 40 MHz, is
measured by our own script against 2%. The chip's own grid adds its drop
to ours, so these figures are the block's share of the chip budget.

Release 1.1 ECO
---------------

Release 1.1 adds the clip flags (Eelpout-IQC specification, Output clip
flags) to the routed database of release 1.0 without moving or removing
any of its cells. The RTL change is a patch that make applies to a copy
of the RTL, and the same change is made in the database by a script
(``eco/clip_netlist.tcl``) that finds what it connects to by query: the
registers by their RTL names, the AXI inputs behind their port buffers,
and the reset and scan enable trees by tracing from their roots.

The new logic falls into three parts, each placed beside its fanin.

* Core side, next to the stage 6 sum registers: the saturation test of
  bits 16 to 11 of both sums, the chain decode, the four flags and the
  clear command's seen flop, which compares the configuration-side
  toggle on every core edge.
* Configuration side, next to the register file: the write decode of
  word 11 (0x02C), the clear toggle and mask, and the write response.
* Read side: the read decode of words 11 and 0, which overrides the read
  data bits 3:0, 8 and 9 and the read response at the D pins of the
  release 1.0 registers. Release 1.0 loads zero, DECERR and version 1
  there, so each override is a single gate in front of the old D net.

Each new cell starts at the mean of its nets' pins, with the start cells
fixed, and is legalized on free sites while every start cell is locked.
Each new flop joins the nearest ungated leaf of its own clock that has
fewer than eight sinks within 60 um of its driver, as the tree builder's
clusters do. Where no such leaf exists, a new leaf buffer of the same
size goes on the leaf's parent net, which must also have a free load.
Reset and scan enable pins join the nearest net of their tree with a
free load. Each flop then enters the chain of its leaf's scan group,
just ahead of the nearest flop of that group, which keeps the chains
within 1% of each other.

Only the nets that the script created or reconnected lose their wires
and are routed again, globally and then in detail. Timing of the paths
through the new cells is checked in all six scenes after the global
route, and repair runs only if one misses, with every start cell and
untouched net held. The size goal of the ECO level allows twice the cells
that synthesis gives the new logic. The figures of each step are in the
run record of the clip flag ECO.

Compact derivative: floorplan as built
--------------------------------------

Release 1.2 adds ``eelpout_iqc_compact``, release 1.1's function in a slot
of 2,250 by 1,500 um (3.375 mm2), 19% less than the block's 2,500 by
1,667 um. The slot is the derivative's own requirement, so its
utilization follows from it; the block's two levels keep their 53%. It
synthesizes the same patched RTL as the ECO level and runs the block's
stage scripts with the settings file ``flow/compact.tcl``, in
``build/compact``. The figures below are from the kept floorplan's
layout (run *compact-fp4*); the run record of the compact derivative
gives the floorplans that were tried and dropped.

Outline and utilization. With the block's insets (40 um north and south,
10 um east and west), snapped to the rows and sites, the core runs from
(10.08, 41.58) to (2239.68, 1459.08) um: 2,229.6 by 1,417.5 um, 3,160,458
um2. The macros are 1,180,200 um2. Placed, the standard cells are
853,710 um2 (64.4%); routed, fillers aside, 910,157 um2, so utilization
is 66.1%, counted as for the block. The floorplan check holds the
derivative to its slot and to at most 67%.

Macro rows. Three 256x32 macros span 2,108.5 um, so a full row leaves
121 um of the core's width. Ten macros, at most three to a row, fill at
least two rows, and only Metal5 crosses a macro, horizontally. The edge
rows are therefore the full ones and the two middle rows keep centre
gaps that overlap, which form the corridor between the bands:

.. list-table::
   :header-rows: 1

   * - row (north to south)
     - macros, west to east (x of the west edge, um)
     - orientation
     - pins face
     - gap or opening
   * - N, on the core's top edge (y 1,322.11)
     - ``cap_buf0`` (10.08), ``fft_bank0`` (722.88), ``cap_buf1``
       (1,536.48)
     - R0
     - south, into band 1
     - 10 um, then the opening of 110.8 um (1,425.71 to 1,536.48)
   * - M1 (y 815.14)
     - ``cap_buf3`` (10.08), ``cap_buf2`` (1,536.48)
     - MX
     - north, into band 1
     - 823.6 um (712.91 to 1,536.48)
   * - M2 (y 585.37), 10 um below M1
     - ``acc_re`` (10.08), ``acc_im`` (1,553.76)
     - R0
     - south, into band 2
     - 858.2 um (695.57 to 1,553.76)
   * - S, on the core's bottom edge (y 41.58)
     - ``acc_up`` (10.08), ``fft_bank1`` (705.12), ``acc_lo``
       (1,553.76)
     - MX
     - north, into band 2
     - 10 um, then the opening of 145.8 um (1,407.95 to 1,553.76)

The FFT banks stand over and under the corridor: ``fft_bank0`` in row N
faces band 1, ``fft_bank1`` in row S faces band 2, and the butterfly,
which reads and writes both, sits in the corridor between them, so its
traffic crosses a band straight. The plan's first rows had ``fft_bank0``
at the east end of row M1, next to the corridor. Every signal between
the butterfly and that bank then turned the bank's corner, and each of
the three global routes of that floorplan left 7 to 9 cells over
capacity at that corner (with the openings over it, or not). With
``fft_bank0`` in row N and the capture buffer ``cap_buf2``, which the
FFT only reads, in its place, no cell is over capacity. The openings of
rows N and S lie over the corridor's east end, so one straight channel
runs from the north edge to the south edge. Neighbours in a full row
stand 10 um apart, as rows M1 and M2 do.

Channels and tracks. The vertical layers are Metal2 and Metal4, at the
cells' pitch of 0.48 um. The plan counted the signals each opening must
carry; ``make compact-openings`` counts the nets that the routed layout
takes through each one, at the row's inner edge for rows N and S and
midway between rows M1 and M2 for the corridor:

.. list-table::
   :header-rows: 1

   * - opening
     - width
     - tracks on Metal2 and Metal4
     - signals planned
     - routed nets through it (signal + clock)
     - share of the tracks
   * - corridor
     - 823.6 um
     - 3,430
     - the butterfly's ports (about 150), tap writes, analyzer control,
       BIST ports, configuration registers, resets, scan, clock trunks
     - 637 + 48
     - 20.0%
   * - opening of row N
     - 110.8 um
     - 460
     - 112 AXI4-Lite ports, ``clk_cfg``, ``rst_cfg_n``
     - 101 + 1
     - 22.2%
   * - opening of row S
     - 145.8 um
     - 606
     - 21 test and BIST ports, ``clk_core``, ``rst_core_n``, four scan
       clocks
     - 61 + 9
     - 11.6%

The openings carry more nets than ports because the port buffers and
registers sit in them and their nets run on into the band. Ten AXI4-Lite
inputs are unread (address bits 1:0, the protection inputs), so they
have no wire beyond their pins.

Bands. Macro heights take 713.5 um of the 1,417.5 um core, and rows M1
and M2 stand 10 um apart, which leaves 694.0 um for the two bands. They
are sized by the cells each holds, from the synthesized area by unit
(section Size) scaled by 1.29, the ratio of the routed cell area of
release 1.1 (901,323 um2) to the synthesized 701,022 um2. Band 1 holds
the input stage, corrector and output stage, the capture, half of the
FFT, the register file and the port logic of its five macros: about
302,000 um2 synthesized, 388,000 um2 routed. Band 2 and the corridor hold
the statistics, the tap update, the analyzer control, the BIST sequencer,
the other half of the FFT and the port logic of the other five macros:
about 398,000 um2 synthesized, 513,000 um2 routed. With the corridor's
294,000 um2 of free area counted with band 2 and 20 um halos on each
macro edge, equal cell density in both gives band 1 361 um. Band 1 is
370 um (band 2 324 um), a little more, since it also takes the west and
east port registers and buffers. The placer is free to cross the bands,
and its result bears the split out; band 1 stays the densest:

.. list-table::
   :header-rows: 1

   * - region
     - area (um2)
     - of it in halos
     - cell area placed (um2)
     - density placed
     - cell area routed (um2)
     - density routed
   * - band 1 (y 952.11 to 1,322.11)
     - 824,952
     - 72,698
     - 382,457
     - 50.8%
     - 414,413
     - 55.1%
   * - band 2 (y 261.35 to 585.37)
     - 722,435
     - 56,456
     - 316,805
     - 47.6%
     - 330,179
     - 49.6%
   * - corridor (x 712.91 to 1,536.48, y 585.37 to 952.11)
     - 302,036
     - 7,569
     - 137,492
     - 46.7%
     - 147,375
     - 50.0%
   * - opening of row N
     - 15,172
     - 5,479
     - 824
     - 8.5%
     - 938
     - 9.7%
   * - opening of row S
     - 32,045
     - 7,535
     - 758
     - 3.1%
     - 1,277
     - 5.2%

Density is cell area over the region's area less its halos, fillers
aside (``make compact-bands``). The rest of the cells (15,373 um2
placed, 15,976 routed) sit in row S above ``fft_bank1``, which is
82.8 um lower than the accumulators beside it, so band 2 reaches down
over it (x 705.12 to 1,407.95).

Placement. The placer's target density stays at the block's 0.60. The
strip between rows M1 and M2 is blocked only under the macros of row M1,
since in the corridor it is part of the crossing. Soft blockages keep
logic out of the two openings during global placement; detailed
placement may put the port registers and buffers there.

Pins. The stream pins face band 1 on the west and east edges, between
the halos of rows M1 and N (y 972.11 to 1,302.11). All AXI4-Lite pins
enter through the opening of row N (x 1,435.71 to 1,526.48, 10 um inside
the macro edges), on Metal2 and Metal4, since 112 pins two tracks apart
need more than one layer in 91 um; ``clk_cfg`` and ``rst_cfg_n`` stand
at its centre on Metal4. ``rst_core_n``, ``scan_clk0``, ``scan_clk1``,
``clk_core``, ``scan_clk2`` and ``scan_clk3`` enter side by side, 10 um
apart on Metal4, at the centre of the opening of row S (x 1,480.9 for
``clk_core``), and the test and BIST ports on either side of them in
that opening (x 1,417.95 to 1,543.76). The integration notes give every
pin's position and order.

Supply taps. The rule of the block, from the die width W = 2,250 um:
VDD taps centred at W/6 - 40, W/2 - 40 and 5W/6 - 40 um (335, 1,085 and
1,835 um) and VSS taps 40 um east of each (375, 1,125 and 1,875 um), on
the north and south edges, TopMetal1 squares of 30 um, each with its
TopMetal1 edge bar along its third of the width. The settings file lists
these centres and the grid stage stops if the rule gives others. The
grid keeps the block's layers and pitches.

Clock trees. ``clk_core`` and the scan clocks enter at the south opening
and rise through band 2 into the corridor, where the four group clock
muxes sit at the region corners nearest the die centre; ``clk_cfg``
enters at the north opening. The trial tree on the placed floorplan
(``make compact-trial_cts``) gave ``clk_core`` 1.974 ns latest and
``clk_cfg`` 0.905 ns before any padding, against the 3.0 ns limit; the
built trees are in the run record. With the derivative's short trunk the
tree builder left every trunk net of ``clk_core`` at its share of loads
before all SRAM branches were tapped, so the branch stage puts a tap
buffer on the trunk where it needs one (release 1.0 needs none).

Timing repair. The derivative repairs hold with a margin of 0.10 ns,
against the block's 0.05 ns: with 0.05 ns the first routed derivative
kept only 0.010 ns of hold at the fast corner on an input register next
to its ``in_data`` pin.

Release 1.3: the 135 MHz speed grade
------------------------------------

``eelpout_iqc_135`` is release 1.1 at 7.407 ns (``clk_core``) and
14.814 ns (``clk_cfg``), a drop-in for release 1.1 in the same chip
floorplan. Its RTL is release 1.1's patched copy with two modules
replaced by the grade's copies in ``speed/rtl/`` (``make speed-src``);
``rtl/`` and ``eco/rtl.patch`` stay as released, and release 1.0's flow
still builds its placed database identical by checksum. The grade runs
the block's stage scripts with the settings file ``flow/speed.tcl``, in
``build/speed/``, by ``make speed-STAGE``. The macro rows, taps and grid
are the block's.

Screen. Release 1.1's routed database, timed at the grade's periods on
the parasitics of its sign-off run (``make speed-screen``), is the
speed grade run record's first table. Core paths and paths between the
domains lose 0.926 ns, cfg paths and AXI4-Lite port paths 1.852 ns. The
RTL took two changes: the corrector's conjugate products (worst
-0.385 ns) and the register file's read address (-0.161 ns from
``s_axi_araddr`` to ``rdata_q``). The tap update (-0.352 ns), the
statistics (-0.316 ns), the butterfly (-0.265 ns) and the cfg-to-core
paths into the input stage (-0.176 ns) were left to placement and
repair: on the unchanged RTL the first routed grade met setup with
+0.161 ns, so their registers would add flops without need.

Budgets. The port delays stay in nanoseconds, so the budgets inside the
block shrink, each less the uncertainty of its clock:

.. list-table::
   :header-rows: 1

   * - path
     - inside the block
     - less the uncertainty
   * - decimator inputs
     - 7.407 - 3.3 = 4.107 ns
     - 3.857 ns (0.25 ns)
   * - channel filter outputs
     - 7.407 - 3.75 = 3.657 ns
     - 3.407 ns (0.25 ns)
   * - AXI4-Lite
     - 14.814 - 9.2 = 5.614 ns
     - 5.114 ns (0.5 ns)
   * - scan ports, shift and capture
     - 25 - 10 = 15 ns
     - 14.25 ns (0.75 ns)

Sign-off times the ports against the mean arrival of their clock at the
block's registers (``-reference_pin`` after the tree), so insertion
delay does not come out of these budgets; an output register clocked
later than its clock's mean loses the difference. The trial tree and
the clock report give that difference for each clock.

Pins. ``released_pins`` names release 1.1's abstract
(``handoff/eelpout_iqc.lef``), and the floorplan places every signal
pin at its layer, size and centre there. ``tests/check_pins.py`` holds
the placed and the final DEF to that abstract and to release 1.1's pin
order, shape by shape (``make speed-check-pins``, in CI, and
``speed-check-pins-final``); its bad case moves ``in_valid`` by 10 um in
a copy of the placed DEF and must fail on that pin alone.

Utilization. The outline is the grade's own requirement, since the
faster radio unit keeps the chip floorplan. The first synthesis of the
grade (release 1.1's RTL at 7.407 ns, before the grade's RTL changes)
had 722,478 um2 of standard cells, against 715,231 um2 for release 1.1.
Release 1.0 grew from 714,865 um2 after synthesis to 857,270 um2 placed
(1.20 times), which puts the grade at 52.1% of the core, macros
included, after placement. The floorplan check holds the grade to the
block's slot and to a ceiling of 55%: 2.9 points above that estimate for
the repair and hold buffers that the shorter period asks for after
placement. The grade's layout ends above the block's 53%, which the
block's levels keep; the speed grade's run record gives the figures. The
check's bad case holds the placed compact derivative to the grade's
targets and must fail on the die and on utilization.

Core reset. ``rst_core_n`` runs 1.2 mm from its south pin to the core
reset synchronizer and its test mux; repair filled it with 17 small
buffers in release 1.0 (+0.41 ns at 8.333 ns). The grade sets
``planned_repeater_ports`` to ``rst_core_n``: after the placement
improvement, detailed placement takes out the buffers on that net and
builds a chain of ``sg13g2_buf_8`` every 300 um along the net's route,
first along y and then along x to the centroid of its sinks, as the SRAM
clock branches are built, and holds it against repair
(``flow/repeaters.tcl``).

Port buffers. Setup repair at 7.407 ns took out the input buffer of
``s_axi_araddr[4]`` in the first routed try, which sign-off's port buffer
rule forbids. The grade sets ``keep_port_buffers``, which holds every
port buffer once the ports are buffered.

Hold. The grade repairs hold with a margin of 0.10 ns, as the derivative
does: with 0.05 ns the first routed try kept -0.004 ns at the fast corner
on ``in_data[2]``'s input register and -0.08 ns in capture mode on
``s_axi_rready``.

SRAM lead window. The 512x32 macro reads in 6.56 ns at the slow corner,
so with the read data registered at the pins the read keeps about
0.77 ns at 7.407 ns with the SRAM clock 0.9 to 1.0 ns early. Every
picosecond of lead that the read gains is taken from the writes into the
macro, the accumulator's ``B_DIN`` among them (one cycle from the
registered read data), and given to the macros' input hold. Each slack
moves one for one with the lead, so each gives a bound.
``flow/report_sram_paths.tcl`` reports, for each SRAM at its lead, the
read and write setup and hold and the window they allow (``make
speed-sram-paths``, on the sign-off run's parasitics). On the routed
grade (run *speed-try1*):

.. list-table::
   :header-rows: 1

   * - bound
     - corner
     - lead (ns)
     - set by
   * - read setup, least lead
     - slow
     - 0.340
     - ``acc_im``, a 512x32 macro: read slack 0.766 ns at its lead of
       1.106 ns
   * - write setup, greatest lead
     - slow
     - 1.552
     - ``acc_up``, the accumulator's write to ``B_DIN``: 0.461 ns at
       1.091 ns
   * - macro input hold, least lead
     - slow
     - 0.776
     - ``cap_buf2``: 0.265 ns at 1.040 ns
   * - macro input hold, least lead
     - fast
     - 0.434 (fast corner's lead)
     - ``acc_up``: 0.078 ns at its lead of 0.512 ns at that corner
   * - read hold, greatest lead
     - fast
     - 1.783 (fast corner's lead)
     - ``cap_buf0``: 1.316 ns at 0.467 ns

The leads in this report are timed on sign-off's parasitics, 1.015 to
1.106 ns at the slow corner, where the flow's own extraction gives 0.932
to 0.984 ns. The read alone would allow the lead to fall to 0.34 ns and
the accumulator's write to rise to 1.55 ns, so setup leaves a wide
window around the block's. The bounds from hold sit close to the lead
that was built, because hold repair adds delay only until each macro
input meets its margin at the lead it finds: a lower lead would take
hold slack from the macro inputs, which repair would buy back with delay
cells, and a higher one would take setup slack from ``B_DIN``. The grade
therefore keeps the block's window, 0.90 to 1.00 ns on the flow's
extraction (``flow/speed.tcl``), and the clock report holds each SRAM to
it.

Trial tree. ``make speed-trial_cts`` builds a tree on the placed grade
and pads the cfg tree as the balance stage does: ``clk_core`` 2.296 ns
latest and ``clk_cfg`` 2.250 ns against the 3.0 ns limit, the cfg mean
0.001 ns ahead of the core mean, and the latest output registers 0.035 ns
(``clk_core``, ``out_data[13]``) and 0.007 ns (``clk_cfg``,
``s_axi_rdata[9]``) behind their clock's mean.

Release 1.4: power recovery
---------------------------

``eelpout_iqc_lp`` is release 1.1's function at 120 MHz with less power,
a drop-in for release 1.1 in the same chip floorplan. Its RTL is release
1.1's patched copy with seven modules replaced by the level's copies in
``lp/rtl/`` and the top level's copy, which only connects ``scan_en`` to
the units that gained gates (``make lp-src``); ``rtl/``, ``eco/`` and
``speed/`` stay as released, and releases 1.0 to 1.3 rebuild their final
DEFs identical by checksum. The level runs the block's stage scripts with
the settings file ``flow/lp.tcl``, in ``build/lp/``, by ``make
lp-STAGE``. Outline, macro rows, taps, grid and pins are the block's.

Breakdown and ranking. Sign-off's power check on release 1.1's final
layout (run *power-1.1*) and ``flow/power_breakdown.py`` give the power
by group, by unit, by gate and by SRAM port, and the repair buffers by
cause; the power-recovery run record tabulates them and ranks the
measures by estimated saving before any RTL change. Two measures fell
under 0.3 mW and were dropped: the configuration register file
(0.27 mW) and the BIST controller (0.14 mW). The SRAM collars (0.48 mW)
have seven flops each, under the eight a gate must drive.

Clock gates. Each new gate is an instance of ``clock_gate`` with
``scan_en`` on its test enable, and drives 16 to 128 registers of one
unit. A register that clears on a start or a reset keeps its gate open
while it clears: the enables of gated registers with an asynchronous
reset include the reset, so that they clear from any start state. The
tree builder places each gate's subtree below it; the gate enable report
(``make lp-gates-tree`` on the tree stage, ``make lp-gates-final`` on
sign-off's parasitics in every mode at both corners) gives each gate's
enable slack, its clock arrival and the mean arrival of its registers.

SRAM enables. ``A_REN`` and ``B_REN`` are the memory enable without the
write enable, ``A_WEN`` and ``B_WEN`` the write enable with the memory
enable, and the BIST read and write enables follow the BIST memory
enable while ``BIST_EN`` is high. The memory enables and the read data
registers' loads are release 1.1's, so every reader, the tap update's
reads of the accumulator banks at each period end among them, still
gets its data.

Sign-off's weighing of the SRAM clock pins. The macros' Liberty charges
each clock rise by the state of the memory, write and read enables.
Sign-off weighs each state by the product of the three pins' separate
duties, which is exact only for independent pins. In release 1.1 the
read enable is the inverse of the write enable; in this level a read or
write enable is high only with its memory enable, so the product
undercounts every access: a port enabled on 12.4% of cycles is weighed
as reading on 1.5%. ``flow/sram_energy.py`` weighs the same clock pins
by their joint states, which the level's enables give exactly (a write
is the write enable's duty, a read the read enable's, and an idle cycle
has all three low), and ``make lp-sram-energy`` holds that figure to the
power goal as well. Its bad case weighs release 1.1's run the same way
and must fail the goal.

A gate's registers take their clock from the gate, and the gate from
its group's tree below the group's clock multiplexer, so a gate and all
its registers shift on one scan clock; the shift-mode proof checks every
register against its chain's clock.

Clock tree. The leaf clusters are limited to 8 sinks by the kit's fanout
limit. ``flow/lp.tcl`` widens their diameter from 60 to 100 um, so that
more leaves fill up to that limit (1,293 leaf buffers against 1,715 in
release 1.1). The padding that gives the SRAMs their lead stays at the
root of each group's tree, after its clock multiplexer, as in the block.

Repair and sizing. The level is laid out anew, so no buffer of release
1.1 is carried over: each repair buffer has a cause in this layout. At
global route, after the repairs, ``repair_timing -recover_power`` gives
the spare setup slack to smaller cells and fewer buffers down to
+0.22 ns by the flow's timing (``recover_power_margin``): the guard band
of 0.10 ns plus the 0.12 ns by which the flow was kinder than sign-off
on release 1.0. ``flow/sizing.tcl`` holds at their size the cells in the
combinational cones at every SRAM pin, on either side of every
``clk_cfg`` register and at every port, since these paths set the SRAM
lead window, the ``clk_cfg`` offset and the chip's port budgets. Hold is
repaired again after the recovery, and the slew of the test-mode trees
with a 20% margin. The sized layout is judged on sign-off's parasitics.

Ties. Repair gives every constant pin its own tie cell, 1,568 at the
SRAM pins. The tree builder and every repair split shared ties again,
so after the last repair at global route ``flow/ties.tcl`` lets
neighbouring pins of one macro that take the same constant share a tie,
eight at most (the kit's fanout limit): 210 ties remain.

Data gating. The statistics unit's multipliers take their operands
straight from the FFT banks' read registers, which change through every
FFT pass; the operands are forced to zero while the product stage holds
no pair, and the product registers are gated.

Utilization. The level's first synthesis had 708,558 um2 of standard
cells (release 1.1: 715,231 um2); grown by the block's 1.20 from
synthesis to placement, that is 51.7% of the core with the macros. The
floorplan check holds the level to the block's slot and to the block's
53%, so the drop-in never takes more room than release 1.1. Its bad case
holds the placed compact derivative to these targets and must fail on
the die and on utilization.

Pins. ``released_pins`` names release 1.1's abstract, and
``tests/check_pins.py`` holds the placed and final DEF to it and to
release 1.1's pin order (``make lp-check-pins``, in CI, and
``lp-check-pins-final``), with the bad case of ``in_valid`` moved by
10 um.

Port groups in the test modes. The test-mode constraints time each port
against the scan clock of its group, which the scan stage writes into
the layout's ``scan_groups.sdc``. The level's sign-off configuration
points the test modes at its own layout folder (``LAYOUT_DIR``); without
it, sign-off read release 1.0's groups, which put ``s_axi_rready`` in
group 3 where the level's scan stage put it in group 1 (run *lp-d*:
-0.283 ns of capture hold).

Release 1.6 floorplan as built
------------------------------

``eelpout_iqc_cap512`` has release 1.1's function with the four 256x32
capture buffers in two 512x32 macros, ``cap_buf01`` and ``cap_buf23``.
Its RTL is release 1.1's patched copy with five modules replaced by the
level's copies in ``cap512/rtl/`` (``make cap512-src``). The level runs
the block's stage scripts with the settings file ``flow/cap512.tcl``, in
``build/cap512/``, by ``make cap512-STAGE``. The figures below are from
the kept layout (sign-off run *cap512-g*, which the release run repeats).

Outline. Eight macros take 1,096,434 um2 against the block's 1,180,200.
The level's first synthesis counts 49,508 cells, 48,052 with buffers and
ties aside (release 1.1: 49,997 and 48,533), and 5,858 flops against
6,031. The trial die of 2,450 by 1,633 um (run *cap512-trial*) came out at
883,168 um2 of routed cells, fillers aside, 2.0% under release 1.1's
901,323 um2, since two capture macros fewer drop 128 read-data flops,
32 observation flops, two collars and their repair buffers. Counted as
for the block, (1,096,434 + 883,168) / 0.53 = 3,735,098 um2 of core,
and with W = 1.5 H and the block's insets, (W - 20)(H - 80) = 3,735,098
gives H = 1,625.0 um and W = 2,437.5 um. We take 2,437.5 by 1,625 um
(3,960,938 um2, 5.0% under the block's die). The core runs from
(10.08, 41.58) to (2,427.36, 1,583.82) um: 5,036 sites by 408 rows,
3,728,026 um2. The kept layout's routed cells are 883,932 um2, so
utilization is 53.1%, as the block's. ``make cap512-check-floorplan``
holds the die and at most 53% of the placed cells (51.9%); its bad case
holds the power-recovery level's placed layout, in the block's outline,
to these targets and fails on the die.

Macro rows. We keep the block's four rows with two macros each, flush
with the core's west and east edges:

.. list-table::
   :header-rows: 1

   * - row (north to south)
     - macros, west to east (x of the west edge, um)
     - orientation
     - pins face
     - centre gap
   * - N, on the core's top edge (y 1,364.05)
     - ``cap_buf01`` (10.08), ``cap_buf23`` (1,741.44)
     - R0
     - south, into band 1
     - 1,045.9 um (695.57 to 1,741.44)
   * - M1 (y 859.10)
     - ``fft_bank0`` (10.08), ``fft_bank1`` (1,724.16)
     - MX
     - north, into band 1
     - 1,011.3 um (712.91 to 1,724.16)
   * - M2 (y 629.33), 10 um below M1
     - ``acc_re`` (10.08), ``acc_im`` (1,741.44)
     - R0
     - south, into band 2
     - 1,045.9 um
   * - S, on the core's bottom edge (y 41.58)
     - ``acc_up`` (10.08), ``acc_lo`` (1,741.44)
     - MX
     - north, into band 2
     - 1,045.9 um

Macro heights take 796.3 um of the 1,542.2 um core, and the two bands
are 368.0 um each (the block's were 430.2 um). The strip between rows M1
and M2 is blocked only under the macros, so the overlapping gaps of the
two middle rows join band 1 to band 2 as one corridor about 1,011 um
wide. The gaps of rows N and S hold the cfg domain and the port
registers. The first alternative of the plan, three rows with three
macros in one, was not tried, since the first floorplan met timing and
routed with no overflow.

Pins. The pins keep release 1.1's edges, layers, sizes and order.
``released_pin_order`` names release 1.1's abstract, and each signal
pin's position maps linearly from its release 1.1 region to the level's:
on the north edge from cap_buf0's east to cap_buf2's west edge (732.91
to 1,766.56 um) to the gap of row N (715.57 to 1,721.44 um), on the
south edge from the opening of row S (715.57 to 1,783.84 um) to the
level's (715.57 to 1,721.44 um), and on the west and east edges from
band 1 (1,078.26 to 1,468.43 um) to the level's band 1 (1,016.07 to
1,344.05 um), each a halo in from the macros. A pin that the map would
bring closer to its neighbour than a released gap under 2 um keeps that
gap. ``tests/check_pin_order.py`` holds the placed and final DEF to
release 1.1's pin order: edge, layer and sequence along the edge (``make
cap512-check-pins``, in CI, and ``cap512-check-pins-final``), with the
bad case of ``in_valid`` moved 40 um past its neighbours. The clock pins
stay at the south centre, ``clk_cfg`` and ``rst_cfg_n`` enter in the gap
of row N. The six supply taps per net follow the block's rule from the
die width: VDD at x = 366, 1,179 and 1,991 um, VSS 40 um east of each.

Channels and tracks. ``make cap512-openings`` counts the nets that the
routed layout takes through each gap, on Metal2 and Metal4 at 0.48 um:

.. list-table::
   :header-rows: 1

   * - gap, cut across
     - width
     - tracks
     - routed nets (signal + clock)
     - share of the tracks
   * - row N, at its inner edge
     - 1,045.9 um
     - 4,356
     - 604 + 100
     - 16.2%
   * - row M1, at mid-height
     - 1,011.3 um
     - 4,212
     - 883 + 71
     - 22.6%
   * - between rows M1 and M2
     - 1,011.3 um
     - 4,212
     - 593 + 36
     - 14.9%
   * - row M2, at mid-height
     - 1,045.9 um
     - 4,356
     - 511 + 18
     - 12.1%
   * - row S, at its inner edge
     - 1,045.9 um
     - 4,356
     - 558 + 38
     - 13.7%

Standard cells by region on the final DEF: band 1 343,163 um2 (41.2%
of its area), band 2 239,731 um2 (28.8%), the corridor 171,056 um2
(47.2%), the gap of row N 78,522 um2 (35.5%) and the opening of row S
51,460 um2 (23.3%). Band 1 holds the real-time spine and the capture, as
in the block, so it is the fuller one. The last global route leaves 6
gcell edges one track over the router's adjusted capacity, all with free
tracks, and none over the real one (``make cap512-congestion``).

Clock trees. The trees are built as in the block. On extracted routes
acc_up's SRAM lead came out 0.891 ns, under the window, and the routed
stage's edits of a branch (other pad or buffer sizes, or a new pad)
reached at most 0.898 ns. The routed stage may now also take one pad out
of a branch, tried by moving its loads onto its input net; taking out
one of acc_up's pads gave 0.970 ns. No earlier level's lead left the
window on extracted routes, so their stage made no edit and their DEFs
are unchanged.

Hold between the domains. The chip's clock divider is release 1.1's, so
repair aims at 0.17 ns of hold between ``clk_core`` and ``clk_cfg``, as
releases 1.3.1 and 1.4 do, and the hold margin is 0.10 ns, as the
compact derivative's.
