Eelpout-IQC integration notes
=============================

``eelpout_iqc`` is the IQ-mismatch correction front end of the
transceiver's receive path. It is handed to the chip as one hardened
macro in IHP SG13G2, 2,500 x 1,667 um, with about 60,000 standard cells,
ten two-port SRAMs, clock trees below the clock ports, a power
grid on Metal1, Metal5 and TopMetal1, eight scan chains in four shift
groups and a memory BIST. Its signals stay on Metal1 to Metal5, and
TopMetal2 belongs to the chip. The function, the registers and the
behaviour at each port are given in the Eelpout-IQC specification and the
Eelpout-IQC interface. The floorplan, the clock trees and the grid are
derived in the Eelpout-IQC implementation plan.

The current release of this macro is 1.1, which adds a sticky clip flag
per chain in the register ``CLIP`` (section Release 1.1). It is a
functional ECO on the routed database of release 1.0, so the outline,
the pins, the grid and every cell of release 1.0 stay where they were.
These notes describe release 1.1, and give release 1.0's figures beside
it where they moved. Release 1.2 adds a second macro of the same
function for a smaller slot, the compact derivative (section Release
1.2), with its figures beside the others'. Release 1.3 adds a speed grade of release 1.1 at 135 MHz
(section Release 1.3), and release 1.4 a power-recovery level of release
1.1 at 120 MHz (section Release 1.4). Release 1.5 adds no function: it
signs off every level's test modes on that level's own scan port groups
(section Scan test), rebuilds the speed grade as release 1.3.1 with
release 1.1's ``clk_cfg`` offset, and runs the kit's extra DRC rules on
all five levels (section Not checked at block level).

Release 1.1
-----------

What changes for the chip:

* ``CLIP`` at 0x02C (write 1 to clear, core-owned) answers OKAY, or
  SLVERR while the core is in reset, where release 1.0 answered DECERR.
  ``ID[15:8]`` reads 2. Software must clear a flag by writing 1 to its
  bit, so it never loses a flag that set after its read (the Eelpout-IQC
  interface, Registers).
* The ports, the pin shapes and the abstract are those of release 1.0:
  the LEF and the pin order views are equal in both releases.
* The scan chains hold ten more flops: chain 3 (group 1) and chain 6
  (group 3) have 758 flops each, so a load or an unload takes 758 shift
  cycles, five more than in release 1.0 (Scan test).
* The Liberty models, SDC files and scan chain description are rebuilt
  from the ECO layout. The abstract, the grid, the taps and the port
  budgets are unchanged, and the paths between ``clk_core`` and
  ``clk_cfg`` allow the same offset between the two port edges as in
  release 1.0 (Clocks).
* The ECO added 77 cells in free sites: 64 logic gates, ten scan flops,
  two clock leaf buffers and one delay cell. No cell of release 1.0
  moved, changed size or went. The run record of the clip flag ECO gives
  the change cell by cell.

Release 1.2: the compact derivative
-----------------------------------

``eelpout_iqc_compact`` is a second macro with release 1.1's function,
ports, registers, clocks, modes and scan, for the cost-down radio's slot
of 2,250 x 1,500 um. Its top cell and module are still named
``eelpout_iqc``; its views are in ``handoff/compact/``. Everything in
these notes holds for it too, but for the following.

* Outline: die 2,250 x 1,500 um (3.375 mm2), core (10.08, 41.58) to
  (2239.68, 1459.08) um. Utilization is 66.1%, where the block's is 53%:
  the slot fixes it.
* Pins, from ``handoff/compact/eelpout_iqc_pins.csv``, which gives every
  shape with its edge, layer and centre:

  .. list-table::
     :header-rows: 1

     * - ports
       - edge
       - x or y of the centres (um)
       - layers
     * - ``in_valid``, ``in_ready``, ``in_chain[1:0]``, ``in_data[23:0]``
       - west
       - y 1,046.22 to 1,208.34
       - Metal3
     * - ``out_valid``, ``out_ready``, ``out_chain[1:0]``,
         ``out_data[23:0]``
       - east
       - y 1,044.54 to 1,235.22
       - Metal3
     * - all AXI4-Lite ports
       - north
       - x 1,436.64 to 1,523.04
       - Metal2 and Metal4
     * - ``clk_cfg``, ``rst_cfg_n``
       - north
       - x 1,481.28 and 1,490.88
       - Metal4
     * - ``rst_core_n``, ``scan_clk0``, ``scan_clk1``, ``clk_core``,
         ``scan_clk2``, ``scan_clk3``
       - south
       - x 1,451.04 to 1,500.96, 10 um apart in that order
       - Metal4
     * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``,
         ``mbist_start``, ``mbist_done``, ``mbist_fail``
       - south
       - x 1,418.40 to 1,543.20, on either side of the clock pins
       - Metal2 and Metal4

  The AXI4-Lite port and the test ports enter through the openings of
  the edge macro rows, 110.8 um wide on the north edge and 145.8 um on
  the south edge, so the chip's wires to them must arrive within those
  stretches. The AXI4-Lite pins stand one track apart on two layers.
* Supply taps: VDD at x = 335, 1,085 and 1,835 um and VSS at 375, 1,125
  and 1,875 um, on both the north and south edges (centres of TopMetal1
  squares of 30 um, 15 um inside the edge), the block's rule at W =
  2,250 um. The grid behind them has the block's layers and pitches.
* Scan: eight chains of 753 and 754 flops (``handoff/compact``), so a
  load takes 754 shift cycles, four fewer than release 1.1.
* Clocks and the paths between ``clk_core`` and ``clk_cfg``: section
  Clocks gives the derivative's slack each way and the port-edge offset
  it allows; Hand-off results gives its insertion delays.
* Views: ``handoff/compact/`` holds the same set of text views as
  ``handoff/``, built from the derivative's routed database by ``make
  compact-views`` and kept equal to it by sign-off. ``make
  compact-handoff-update`` copies them there.

Release 1.3: the 135 MHz speed grade
------------------------------------

``eelpout_iqc_135`` is release 1.1 at 135 MHz: ``clk_core`` 7.407 ns and
``clk_cfg`` 14.814 ns, exactly twice, still divided by two outside the
block with aligned rising edges. The scan clocks keep 40 MHz, the
6.25 ns stagger and the aligned capture pulse. Its top cell and module
are named ``eelpout_iqc``, and its views are in ``handoff/135/``. It is a
drop-in for release 1.1:

* Outline, pins and taps: the same die of 2,500 x 1,667 um, the same
  pin shapes, layers, positions and order (its pin order view equals
  release 1.1's, and its abstract differs only in the antenna figures of
  the pins), the same supply taps and grid. The chip's floorplan and
  routing to the block stay as they are.
* Function, registers, modes, resets, scan and BIST: release 1.1's.
  Every cycle figure holds, the AXI4-Lite read answers on the same edge
  and ``ID`` reads the same.
* Liberty: new models for both corners (``handoff/135/``), since every
  arc changed with the new layout; the chip must time with these, not
  with release 1.1's. The SDC views carry the grade's periods.
* Port budgets: the port delays stay in nanoseconds (3.3 ns in and
  3.75 ns out against ``clk_core``, 9.2 ns against ``clk_cfg``, 10 ns on
  the scan ports), so the chip keeps its side of each budget as for
  release 1.1 while the block's side shrinks with the period. The block
  meets its side at both corners; each is timed against the mean clock
  arrival at the block's registers.
* Clocks between the domains: from release 1.3.1 a ``clk_cfg`` edge may
  arrive up to 0.233 ns late or 0.256 ns early against ``clk_core`` at
  the ports before a path between the domains fails (release 1.1:
  0.104 ns late, 0.155 ns early), the hold of the two directions at the
  fast corner. Release 1.3 allowed only 0.075 ns early, and a chip
  balanced for release 1.1 could fail hold with it; release 1.3.1
  replaces it. Section Clocks gives the slack each way.
* Scan: eight chains of 769 and 770 flops (``handoff/135``), so a load
  takes 770 shift cycles, twelve more than release 1.1, since the
  corrector's rebalanced stages and the registered read address add 127
  flops.
* Insertion delay (release 1.3.1): ``clk_core`` 2.496 ns latest and
  mean 2.343 ns, ``clk_cfg`` 2.403 ns latest, scan clocks 2.133 to
  2.236 ns at the slow corner; the latest output register is 0.080 ns
  behind ``clk_core``'s mean.
* Power (release 1.3.1): 56.97 mW on the workload at 135 MHz (release
  1.3: 57.03 mW; release 1.1: 50.05 mW at 120 MHz), 31.69 mW in shift;
  static drop 4.08 mV in function and 2.62 mV in shift.
* Liberty and SDC views of release 1.3.1 replace those of release 1.3 in
  ``handoff/135/``: every arc moved with the new hold repair, while the
  pins, the outline and the chain order stay.
* Views: ``handoff/135/`` holds the same set of text views as
  ``handoff/``, built from the grade's routed database by ``make
  speed-views`` and kept equal to it by sign-off. ``make
  speed-handoff-update`` copies them there.

The figures are from the release run *release-1.5* of release 1.3.1 and
its own checks; the speed grade's run record and the test-mode and rule
deck record give them all.

Release 1.4: power recovery
---------------------------

``eelpout_iqc_lp`` is release 1.1 with less power at the same clocks,
120 MHz and 60 MHz. Its top cell and module are named ``eelpout_iqc``,
and its views are in ``handoff/lp/``. It is a drop-in for release 1.1:

* Outline, pins and taps: the same die, pin shapes, layers, positions
  and order, the same supply taps and grid. The chip's floorplan and
  routing to the block stay as they are.
* Function, registers, clocks, modes, resets, scan groups and BIST:
  release 1.1's. Every cycle figure holds.
* Liberty: new models for both corners (``handoff/lp/``), since every
  arc changed with the new layout; the chip must time with these.
* Power: 37.00 mW on the workload at the typical corner by sign-off's
  power check, 43.58 mW with the SRAM clock pins weighed by their joint
  enable states (release 1.1: 50.05 and 51.57 mW), within 45.0 mW on
  both. The power-recovery run record gives the breakdown. Shift power
  is 29.55 mW (release 1.1: 31.74 mW): the clock gates are open in
  shift and add their own power, while the smaller tree, the gated SRAM
  read enables and the downsized logic take more away. Static drop
  3.25 mV (0.27%) at full load and 2.83 mV (0.24%) in shift.
* Clocks between the domains: a ``clk_cfg`` edge may arrive up to
  0.238 ns late or 0.280 ns early against ``clk_core`` at the ports
  (release 1.1: 0.104 ns late, 0.155 ns early), the hold of the two
  directions at the fast corner. Setup leaves 0.498 ns (``clk_cfg`` to
  ``clk_core``) and 2.309 ns at the slow corner.
* Scan: eight chains of 753 and 754 flops, so a load takes 754 shift
  cycles, four fewer than release 1.1, since the level's flops sit in
  its own placement. The test modes need no other change.
* Insertion delay: ``clk_core`` 2.529 ns latest and mean 2.411 ns,
  ``clk_cfg`` 2.447 ns latest, scan clocks 2.176 to 2.670 ns at the slow
  corner; SRAM clock leads 0.914 to 0.962 ns.
* Views: ``handoff/lp/`` holds the same set of text views as
  ``handoff/``, built from the level's routed database and kept equal to
  it by sign-off. ``make lp-handoff-update`` copies them there.

The figures are from the release run *release-1.4*; the power-recovery
run record gives them all.

Release 1.6
-----------

``eelpout_iqc_cap512`` is a smaller macro with release 1.1's function at
its ports and registers, for a chip that leaves the memory organization
to the block. Its top cell and module are named ``eelpout_iqc``, and its
views are in ``handoff/cap512/``. It is not a drop-in for release 1.1:
the die, the pin positions and the taps move. Its departures from
release 1.1, which the specification lists in section Derivative with
512-word capture buffers:

* Memories: eight macros instead of ten. The four 256x32 capture
  buffers are two RM_IHPSG13_2P_512x32_c2_bm_bist macros, ``cap_buf01``
  for chains 0 and 1 and ``cap_buf23`` for chains 2 and 3, each chain in
  the half that bit 0 of its number selects.
* ``MBIST_STATUS`` for a faulty capture macro: bit c still means chain
  c, but now a failing compare in chain c's half of its macro. A stuck
  cell sets the bit of its half alone. A fault outside one half's rows
  (a stuck data-out, data-in or mask bit, a column, a control or an
  address fault) sets both bits of its macro: 003 for ``cap_buf01``, 00C
  for ``cap_buf23``, where release 1.1 would name one buffer. ``INJECT``
  still reports 001 alone. Bits 4 to 9 keep their memories.
* Outline: 2,437.5 by 1,625 um (3,960,938 um2, 5.0% under release
  1.1's 4,167,500 um2), 1.5 to 1 at 53.1% with the level's routed cells,
  with release 1.1's core insets.
* Pins: release 1.1's edges, layers, sizes and order along each edge, at
  positions mapped to the new width and bands. The AXI4-Lite pins,
  ``clk_cfg`` and ``rst_cfg_n`` enter on the north edge between x =
  715.6 and 1,721.4 um, the test, BIST, clock and reset pins on the
  south edge in the same span, and the stream pins on the west and east
  edges between y = 1,016.1 and 1,344.1 um. ``handoff/cap512/`` holds
  the abstract and the pin order.
* Supply taps: the block's rule on the new width, VDD centred at x =
  366, 1,179 and 1,991 um and VSS 40 um east of each, on both edges.
* Scan: eight chains of 732 and 733 flops, so a load takes 733 shift
  cycles, 25 fewer than release 1.1, since 173 flops of the capture path
  went with the two macros.

Figures on the workload and at the ports, from the level's whole
sign-off run (*release-1.6-cap512*, which repeats *cap512-g*):

* Power: 48.48 mW on the workload at the typical corner (release 1.1:
  50.05 mW). The capture macros take 0.29 mW more in accesses and
  0.27 mW less in idle clock rises, as planned, and 0.33 mW less at
  their data-in pins; the clock tree takes 1.00 mW less (two SRAM clock
  branches instead of four, 27 fewer trunk buffers in the smaller die)
  and the capture path's own cells 0.18 mW less. The run record of the
  derivative gives the breakdown. Static drop 3.85 mV (0.32%) at full
  load and 2.89 mV (0.24%) in shift.
* Clocks between the domains: a ``clk_cfg`` edge may arrive up to
  0.207 ns late or 0.276 ns early against ``clk_core`` at the ports
  (release 1.1: 0.104 ns late, 0.155 ns early), the hold of the two
  directions at the fast corner. Setup leaves 1.365 ns (``clk_cfg`` to
  ``clk_core``) and 3.407 ns at the slow corner. The chip's divider is
  release 1.1's, so repair aimed at 0.17 ns of hold between the domains.
* Insertion delay at the slow corner: ``clk_core`` 2.321 ns latest and
  mean 2.133 ns, ``clk_cfg`` 2.139 ns latest (mean 0.007 ns ahead of the
  core's), scan clocks 1.743 to 2.181 ns latest; SRAM clock leads 0.907
  to 0.970 ns.
* Test-mode port groups: 109 ports sit in another scan group than in
  release 1.1, among them every AXI4-Lite port (group 3 to 1), the BIST
  ports (2 to 0), both resets, ``scan_en`` and ``test_mode``
  (the table in section Scan test). The chip must take the level's
  groups from ``handoff/cap512/``.
* Liberty: new models for both corners (``handoff/cap512/``); every arc
  changed with the new layout.
* Extra DRC rules: the kit's 862 main and extra rules found no marker
  on the final GDS of the release clone, sha256 ac191374ecd7821a (run
  *extra-1.6-cap512*). Density stays out, since the chip adds the fill.

Pins
----

The pins sit on the die edge, grouped by interface. The decimator stream
enters on the west edge and the corrected stream leaves on the east edge.
The AXI4-Lite port, ``clk_cfg`` and ``rst_cfg_n`` are on the north edge.
``clk_core``, ``rst_core_n``, the four scan clocks and the test and BIST
ports are at the centre of the south edge. Signal pins are on Metal2 to
Metal4. The pin-order view lists each pin shape with its edge, layer
and centre, and each of the other views is read back against it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - edge
     - period
     - modes
     - rising edges at the port
   * - ``clk_core``
     - south
     - 8.333 ns (120 MHz)
     - functional
     - 0
   * - ``clk_cfg``
     - north
     - 16.666 ns (60 MHz)
     - functional
     - on every second rising edge of ``clk_core``
   * - ``scan_clk0`` to ``scan_clk3``
     - south
     - 25 ns (40 MHz), high for the first 12.5 ns
     - shift and capture
     - at 6.25 g ns for ``scan_clkg`` in shift, all at 0 in capture

``clk_cfg`` is ``clk_core`` divided by two outside the block, and each of
its rising edges must coincide at the block's ports with a rising edge of
``clk_core``. Paths between the two domains are timed inside the block as
synchronous paths of one core period, with both clocks rising at their
ports at the same instant. An offset between the two port edges comes
straight off the slack of these paths. If ``clk_cfg`` arrives late by
some amount, the paths from ``clk_core`` to ``clk_cfg`` lose that much
hold slack and the paths from ``clk_cfg`` to ``clk_core`` lose that much
setup slack. If it arrives early, the paths the other way lose setup and
hold in the same way. The final path reports give the worst of each
(``make final-paths``, with sign-off's parasitics):

.. list-table:: Worst slack between the domains (ns)
   :header-rows: 1

   * - launch to capture
     - corner
     - setup, 1.1
     - hold, 1.1
     - setup, 1.0
     - hold, 1.0
     - setup, derivative
     - hold, derivative
   * - ``clk_core`` to ``clk_cfg``
     - slow
     - 3.350
     - 0.312
     - 3.646
     - 0.322
     - 3.952
     - 0.394
   * - ``clk_cfg`` to ``clk_core``
     - slow
     - 0.750
     - 0.515
     - 0.775
     - 0.516
     - 0.869
     - 0.426
   * - ``clk_core`` to ``clk_cfg``
     - fast
     - 6.050
     - 0.104
     - 6.244
     - 0.105
     - 6.304
     - 0.122
   * - ``clk_cfg`` to ``clk_core``
     - fast
     - 5.173
     - 0.155
     - 5.182
     - 0.155
     - 5.218
     - 0.139

So a ``clk_cfg`` edge may come up to 0.104 ns late at its port, the
hold of ``clk_core`` to ``clk_cfg`` at the fast corner, and up to
0.155 ns early, the hold of ``clk_cfg`` to ``clk_core`` at the fast
corner, before any check between the domains fails. The setup slacks
leave far more room. Release 1.0 allows 0.105 ns and 0.155 ns. The
compact derivative allows a ``clk_cfg`` edge 0.122 ns late and 0.139 ns
early, by the same two hold checks. The speed grade of release 1.3.1 allows 0.233 ns late and 0.256 ns
early, by the same two checks (setup 2.027 and 0.353 ns, hold 0.631 and
0.807 ns at the slow corner, core to cfg and cfg to core; ``make
speed-final-paths`` on the parasitics of its level in *release-1.5*);
release 1.3 allowed 0.158 ns late and only 0.075 ns early. These
margins come on top of the clock uncertainties of the specification,
which the slacks already include. The ECO's clear command kept the
early margin only through a delay cell on its toggle, whose direct link
to the core side had 0.053 ns of hold at the fast corner (the run record
of the clip flag ECO). The figures of 1.1 are from the release run
*release-1.1*, and those of 1.0 from the release 1.0 layout in the same
run (*release-1.1-block*). The derivative's are from ``make
compact-final-paths`` on the parasitics of its level in *release-1.2*.

Inside the block the two trees are padded to each other. The mean
``clk_cfg`` arrival is 0.005 ns ahead of the mean ``clk_core`` arrival at
the slow corner (Hand-off results), against a limit of 0.1 ns. The chip
should therefore deliver both port edges at the same time. The Liberty
models carry the minimum and maximum clock tree path of each clock port
for the chip's clock tree builder to balance against.

In functional mode the scan clocks are deselected, and the chip should
hold them low so that their trunks do not toggle. In shift and capture
``clk_core`` and ``clk_cfg`` must be held low, because the scan clocks
then drive all registers, the configuration registers and the SRAM
clock pins included, through the group clock multiplexers. The scan
clocks are described under Scan test.

Every clock has an insertion delay of at most 3.0 ns at the slow corner
from its port to its registers, so that the chip can balance the block
against its neighbours. The measured figures are in Hand-off results.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asynchronous and active low, and the
chip may assert and release them at any time. In functional mode each
passes a two-stage synchronizer clocked by its domain's clock, which
asserts and releases the domain's reset on that clock. The clock must
therefore run while its reset is low. Each reset must be held low for at
least 4 cycles of its clock (33.3 ns for ``rst_core_n`` and 66.7 ns
for ``rst_cfg_n``). The specification, section Resets, gives what each
reset clears.

The path from each reset port to the first stage of its synchronizer is
bounded to one period of its clock, so that the minimum length reaches
the synchronizer whole. The Liberty models express the bound as a setup
arc on each reset port.

With ``test_mode`` high each reset port drives its domain's reset
directly, through the bypass multiplexer of the synchronizer. The tester
then changes a reset only between scan clock pulses. An asserted reset
holds the resettable flops of its domain, which sit in the chains, so
both resets stay high while a pattern is shifted.

Port budgets
------------

Each port is budgeted against the clock of its interface. The budget
counts from the mean clock arrival at the registers of that clock, not
from the clock port. Seen from the chip, each budget therefore moves by
the block's insertion delay, which the Liberty arcs include. The block
was signed off with an ``sg13g2_buf_4`` driving each input and 20 fF on
each output.

.. list-table:: Functional mode
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay, max / min
     - output delay, max / min
   * - decimator stream
     - ``in_valid``, ``in_data``, ``in_chain`` in, ``in_ready`` out
     - ``clk_core``
     - 3.3 / 0 ns
     - 3.75 / 0 ns
   * - channel filter stream
     - ``out_valid``, ``out_data``, ``out_chain`` out, ``out_ready`` in
     - ``clk_core``
     - 3.3 / 0 ns
     - 3.75 / 0 ns
   * - AXI4-Lite
     - ``s_axi_*``
     - ``clk_cfg``
     - 9.2 / 0 ns
     - 9.2 / 0 ns
   * - memory BIST
     - ``mbist_start`` in, ``mbist_done``, ``mbist_fail`` out
     - ``clk_core``
     - 3.3 / 0 ns
     - 3.75 / 0 ns
   * - resets
     - ``rst_core_n``, ``rst_cfg_n``
     - ``clk_core``
     - 3.3 / 0 ns, with at most 8.333 ns (``rst_core_n``) or 16.666 ns
       (``rst_cfg_n``) from the port to the synchronizer, no hold check
     - 
   * - scan ports, idle in this mode
     - ``test_mode``, ``scan_en``, ``scan_clk*``, ``scan_in`` in,
       ``scan_out`` out
     - ``clk_core``
     - 3.3 / 0 ns
     - 3.75 / 0 ns

In shift and capture each port but the six clock ports is budgeted at
10 ns in and out (minimum 0) against the scan clock of its group, and
each reset port has at most 25 ns from the port to any register, with no
hold check. The scan stage assigns each port to the group that holds
most of the flops it reaches. The hand-off SDC files carry the resolved
groups, which on the release layout are:

.. list-table:: Scan groups of the ports in shift and capture (*release-1.0*)
   :header-rows: 1

   * - group and clock
     - inputs
     - outputs
   * - 0, ``scan_clk0``
     - ``rst_core_n``, ``test_mode``, ``scan_in[1:0]``
     - ``scan_out[1:0]``
   * - 1, ``scan_clk1``
     - ``in_valid``, ``in_data``, ``in_chain``, ``s_axi_awaddr[1:0]``,
       ``s_axi_awprot``, ``scan_in[3:2]``
     - ``in_ready``, ``scan_out[3:2]``
   * - 2, ``scan_clk2``
     - ``mbist_start``, ``scan_in[5:4]``
     - ``mbist_done``, ``mbist_fail``, ``scan_out[5:4]``
   * - 3, ``scan_clk3``
     - ``out_ready``, ``rst_cfg_n``, ``scan_en``, the other AXI inputs,
       ``scan_in[7:6]``
     - ``out_valid``, ``out_data``, ``out_chain``, the AXI outputs,
       ``scan_out[7:6]``

Release 1.1 keeps release 1.0's placement and its groups; its own
database gives the same group for each of the 191 ports (``make
eco-port-groups``). The compact derivative, the speed grade, the
power-recovery level and the 512-word derivative were laid out anew, and
each scan stage assigned the groups from its own placed flops, so some
ports sit in another group than in release 1.1. The chip's test-mode
timing must take each level's groups from that level's hand-off SDC
views (``handoff/compact/``, ``handoff/135/``, ``handoff/lp/``,
``handoff/cap512/``), which carry them, and not from release 1.1's: in shift the four scan clocks are 6.25 ns apart, so a
port in another group is launched or sampled a quarter or half period
from where release 1.1's views put it; in capture the four clocks pulse
together, and the reference moves only by the difference between the
group trees. From release 1.5 each level's sign-off times its test modes
on these same groups (before it, releases 1.2 and 1.3 were timed on
release 1.0's; both pass on their own, runs *groups-compact* and
*groups-135*). The ports whose group differs from release 1.1's (``make
port-group-table``; a group number before and after):

.. include:: ../runs/port_groups.rst

Supply taps
-----------

The block's supply pins are six TopMetal1 squares per net, three on the
north edge and three on the south edge, each VSS tap 40 um east of its
VDD tap. TopMetal1 bars inside the 40 um north and south insets spread
each tap's current over its third of the width, and the TopMetal1 straps
of the core grid run north to south between them. The table is taken from
the pin-order view and the abstract of the release layout.

.. list-table::
   :header-rows: 1

   * - net
     - edge
     - centre x (um)
     - centre y (um)
     - layer
     - size (um)
   * - VDD
     - north
     - 377.000
     - 1,652.000
     - TopMetal1
     - 30 x 30
   * - VDD
     - north
     - 1,210.000
     - 1,652.000
     - TopMetal1
     - 30 x 30
   * - VDD
     - north
     - 2,043.000
     - 1,652.000
     - TopMetal1
     - 30 x 30
   * - VDD
     - south
     - 377.000
     - 15.000
     - TopMetal1
     - 30 x 30
   * - VDD
     - south
     - 1,210.000
     - 15.000
     - TopMetal1
     - 30 x 30
   * - VDD
     - south
     - 2,043.000
     - 15.000
     - TopMetal1
     - 30 x 30
   * - VSS
     - north
     - 417.000
     - 1,652.000
     - TopMetal1
     - 30 x 30
   * - VSS
     - north
     - 1,250.000
     - 1,652.000
     - TopMetal1
     - 30 x 30
   * - VSS
     - north
     - 2,083.000
     - 1,652.000
     - TopMetal1
     - 30 x 30
   * - VSS
     - south
     - 417.000
     - 15.000
     - TopMetal1
     - 30 x 30
   * - VSS
     - south
     - 1,250.000
     - 15.000
     - TopMetal1
     - 30 x 30
   * - VSS
     - south
     - 2,083.000
     - 15.000
     - TopMetal1
     - 30 x 30

Each tap touches the die edge. The chip feeds the taps from TopMetal2.
The abstract blocks Metal1 to TopMetal1 over the whole die, and the block
has no shape on TopMetal2, so the chip may route on TopMetal2 anywhere
over the block. It must keep the TopMetal2 over each tap for the feed of
that tap's net, and it must drop no TopVia2 over the block except onto
the twelve taps, because the block's grid and edge bars occupy TopMetal1
over the whole die.

Our drop limit is 2% of 1.2 V (24 mV) per rail, from the taps to the
cells with ideal supplies at the taps, both at 1.25 times full-load power
and in scan shift. This is the block's share of the chip's drop budget.
The chip's drop down to the taps adds to it. At the full-load power
of *release-1.0* (49.95 mW at the typical corner) each net carries about
42 mA, which is 7 mA a tap on average, and 52 mA at 1.25 times that
power. The split of the current between the taps was not measured.

Scan test
---------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk_core``, ``clk_cfg``
     - scan clocks
   * - functional
     - 0
     - 0
     - running
     - held low
   * - shift
     - 1
     - 1
     - held low
     - 40 MHz, staggered by 6.25 ns in group order
   * - capture
     - 1
     - 0
     - held low
     - one pulse on all four at once

In shift ``scan_clk1`` rises 6.25 ns after ``scan_clk0``, ``scan_clk2``
6.25 ns after ``scan_clk1`` and ``scan_clk3`` 6.25 ns after
``scan_clk2``, each with a 25 ns period and high for 12.5 ns. Capture
uses one pulse, aligned on all four clocks. Between the last shift edge
of ``scan_clk3`` and the capture pulse, and again between the capture
pulse and the next shift edge, the tester leaves at least one idle 25 ns
period with ``scan_en`` settled at its new value. ``test_mode`` switches
the clock of each register through plain multiplexers, so it may change
only while all six clock ports are low.

While a pattern is shifted the tester must hold ``test_mode``,
``scan_en``, ``rst_core_n`` and ``rst_cfg_n`` high. In test mode each
reset port reaches the asynchronous clears of its domain's flops
directly, through the bypass multiplexer of its synchronizer, so a reset
taken low during shift clears those flops and spoils the chains. Under
that condition every scan flop loads its predecessor in the scan chain
description view on the rising edge of its group's scan clock, the
first flop of chain c loads ``scan_in[c]``, and ``scan_out[c]`` carries
the last. The final netlists of release 1.0 and of the power-recovery
level are proved equal to a shift register generated from their views
under exactly these held inputs (``make equiv-final-shift``).

The block has eight chains in four groups. Chains 2g and 2g + 1 belong
to group g and shift on ``scan_clkg``, and chain c runs from
``scan_in[c]`` to ``scan_out[c]``. No chain crosses a group, so the
chains have no lockup latches. In release 1.1 a load or an unload takes
758 shift cycles, and the shorter chains take pad bits ahead of their
data (753 cycles and one pad bit in release 1.0). The scan chain
description view gives each chain's flops in order from its scan input,
with the inversion parity of each.

.. list-table:: Scan chains of release 1.1 (release 1.0 in brackets where it differs)
   :header-rows: 1

   * - chain
     - group
     - shift clock
     - scan input
     - scan output
     - flops
   * - 0
     - 0
     - ``scan_clk0``
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 752
   * - 1
     - 0
     - ``scan_clk0``
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 753
   * - 2
     - 1
     - ``scan_clk1``
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 752
   * - 3
     - 1
     - ``scan_clk1``
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 758 (753)
   * - 4
     - 2
     - ``scan_clk2``
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 752
   * - 5
     - 2
     - ``scan_clk2``
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 753
   * - 6
     - 3
     - ``scan_clk3``
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 758 (753)
   * - 7
     - 3
     - ``scan_clk3``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 753

The 6,031 flops of release 1.1 split 1,505, 1,510, 1,505 and 1,511 over
groups 0 to 3 (release 1.0: 6,021, with 1,505 in group 1 and 1,506 in
group 3), and the 106 configuration registers are in group 3. The ECO's
five core flops went into chain 3 and its five configuration flops into
chain 6, each ahead of the nearest flop of its clock leaf's group. The SRAMs are not
in the chains. Their functional inputs are XOR-folded into observation
flops, which are clocked only in the test modes, and their memory
enables are held low while ``test_mode`` is high.

Memory BIST
-----------

The BIST runs in functional mode on ``clk_core`` and tests all ten
SRAMs through both ports. A rising edge of ``mbist_start``, sampled on
``clk_core``, requests a run, so the chip drives ``mbist_start`` from the
``clk_core`` domain. The run needs no input traffic, and the corrector
keeps streaming with its taps while it runs. ``mbist_done`` and
``mbist_fail`` fall on the edge that samples the start. ``mbist_done``
then rises when the run ends, with ``mbist_fail`` high if any read
differed from its expected value, and both hold until the next start or
a core reset. A start during a run is ignored. Each memory's result is
its bit of ``MBIST_STATUS``.

The analyzer hands the memories over when it is idle or at a snapshot
boundary. A capture in progress is abandoned, and an FFT, statistics or
update pass in progress finishes first. From the hand-over the run takes
10,245 ``clk_core`` edges to the rise of ``mbist_done``, which gives the
following counts from the edge that samples ``mbist_start`` high (the
specification, section Memory BIST, Run length).

.. list-table::
   :header-rows: 1

   * - analyzer state at the start
     - ``mbist_done`` rises on edge
     - time at 120 MHz
   * - idle
     - 10,247
     - 85.4 us
   * - capturing
     - 10,249
     - 85.4 us
   * - in the FFT and statistics passes of a snapshot, or in an update
       pass
     - 10,245 after the hand-over, the second edge after the end of the
       snapshot or the update pass
     - 85.4 us after the hand-over

Hand-off views
--------------

``make eco-views`` builds the views of release 1.1 from the ECO layout
into ``build/eco/layout/views/``, and ``make handoff`` (the same target as
``make views``) builds those of release 1.0 from its routed database into
``build/layout/views/``. Each view is
read back in a fresh run and checked against the pin order, and a view
that is missing, empty or at odds with the pin order fails the target.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed in ``handoff/``
       (1.1) and ``handoff/1.0/``
   * - GDS
     - ``eelpout_iqc.gds``
     - no
   * - LEF abstract
     - ``eelpout_iqc.lef``
     - yes
   * - pin order
     - ``eelpout_iqc_pins.csv``
     - yes
   * - Liberty, slow corner (1.08 V, 125 C)
     - ``eelpout_iqc_slow_1p08V_125C.lib``
     - yes
   * - Liberty, fast corner (1.32 V, -40 C)
     - ``eelpout_iqc_fast_1p32V_m40C.lib``
     - yes
   * - final netlist, without and with supply connections
     - ``eelpout_iqc.v``, ``eelpout_iqc.pg.v``
     - no
   * - SPEF, slow and fast corner
     - ``eelpout_iqc_slow_1p08V_125C.spef``,
       ``eelpout_iqc_fast_1p32V_m40C.spef``
     - no
   * - SDC of each mode, scan groups of the ports resolved
     - ``eelpout_iqc_func.sdc``, ``eelpout_iqc_shift.sdc``,
       ``eelpout_iqc_capture.sdc``
     - yes
   * - scan chain description
     - ``eelpout_iqc_scan_chains.txt``
     - yes

The logical netlist leaves out the filler cells, and the netlist with
supplies keeps every cell for LVS. The scan chain description gives, for
each chain, its group, shift clock, scan input and output ports, length
and flops in order from the scan input, with the inversion parity of
each flop. The SDC files are the block's constraints with all
procedures resolved, and their port budgets refer to internal register
clock pins, so they serve to time the block on the hand-off netlist and SPEF.
The chip times the block through the Liberty models.

The small text views of the current release, 1.1, are committed in
``handoff/`` and those of release 1.0 in ``handoff/1.0/``, and each says
that make generated it. ``make eco-handoff-update`` and ``make
handoff-update`` copy the built views there, and the sign-off run of each
level holds its committed copies equal to the ones just built. The GDS,
the netlists and the SPEF files are built and never committed.

Liberty models
~~~~~~~~~~~~~~

Each model is written for its corner from the routed database and that
corner's parasitics, in a session with only that corner's libraries
loaded, from the constraints without their driving cells. One such
session is run for each mode, and the functional model takes the scan
clock arcs of the two test modes, so the chip finds every mode's arcs in
one file a corner. The written arcs are:

* setup and hold of every timed input against ``clk_core`` or
  ``clk_cfg``
* clock-to-output of each output
* minimum and maximum clock tree path (insertion delay) of ``clk_core``,
  ``clk_cfg`` and ``scan_clk0`` to ``scan_clk3``
* minimum pulse width and minimum period of each clock
* setup and hold of each ``scan_in`` bit against its shift clock, and
  clock-to-output of each ``scan_out`` bit from it, taken from the shift
  mode
* setup, hold and clock-to-output of every other port against the scan
  clock of its group, taken from the capture mode
* a setup arc on ``rst_core_n`` and ``rst_cfg_n`` from their
  maximum-delay bound
* pin capacitances, maximum transition and maximum capacitance
* the block's footprint as its area, and its leakage
  (``cell_leakage_power``), from the corner's libraries with the SRAMs

On the release 1.1 layout (*release-1.1*) the models give a leakage of
0.0655 mW at the slow corner and 0.0325 mW at the fast corner, and a
latest clock tree path of 2.333 ns and 0.963 ns at the smallest input
slew (release 1.0: 0.0654 and 0.0325 mW, 2.334 and 0.964 ns). No clock
tree path moved by more than 0.006 ns. Each model of either release
carries 198 setup, 190 hold and 300 clock-to-output arcs, and a clock
tree path, pulse width and period on each of the six clock ports.

Not written:

* ``test_mode`` and ``scan_en``, which case analysis holds constant in
  each mode, so that no path from them is timed. The idle periods of the
  scan protocol cover their changes.
* The unread AXI address bits 1:0 and the protection inputs.
* Internal power tables.
* The functional-mode arcs of the scan ports.

All arcs are referenced to the block's clock ports, so each setup, hold
and clock-to-output value includes the block's insertion delay. Where an
arc appears twice, the group with an ``sdf_cond`` holds the early times. The
clock tree path arcs are for the chip's clock tree builder to balance
against.

Not checked at block level
--------------------------

These checks were not run on the block, or cannot be complete there, and
must be made at chip level.

* Metal density. The block's GDS holds no metal fill, and the sign-off
  DRC run did not check density. The chip's fill and density check must
  cover the block's area.
* The kit's extra DRC rules. Sign-off leaves them out of a release of
  over 10,000 cells. From release 1.5 ``make extra-rules`` runs sign-off's
  drc check with the main and the extra rules on the final GDS of every
  level. At release 1.5 it found no marker on the final GDS of 1.0, 1.1,
  1.2, 1.3.1 and 1.4: 862 KLayout rules each, the main deck's 590 and
  the extra ones (runs *extra-1.0*, *extra-1.1*, *extra-1.2*,
  *extra-1.3.1* and *extra-1.4*, in the test-mode and rule deck
  record). Density is the chip's check, as above.
* Corner-specific extraction. The kit's extraction rules are nominal
  only. Sign-off scales wire capacitance by 1.12 for the slow (max RC)
  corner and 0.88 for the fast (min RC) corner, and the hand-off SPEF
  files follow that scaling. Chip timing that needs true corner
  parasitics must extract the block again with corner rules.
* Antennas on nets that cross the block edge. The block's antenna check
  passed (*release-1.0*, no net breaks a rule) for its nets up to the pins.
  A net that continues in the chip gathers more metal there, so the chip
  must check these nets. The abstract carries the partial metal area of
  each signal pin, with the gate area of each input and the diffusion
  area of each output. The ten unread AXI inputs carry none, because no
  gate hangs on them. These values were written with the abstract and
  were not compared with the layout at block level.
* SRAM internals. The ten macros are black boxes in the block's DRC and
  LVS, which checked them only at their edges and against the kit's GDS
  files of the macros.
* Settling of ``scan_en`` and ``test_mode``. Both are constant in each
  mode, so their delay across the block was not timed. It can be timed
  on the hand-off netlist and SPEF against the 25 ns idle period.
* Dynamic drop. Only the static drop was solved. The block has no
  decoupling cells, because the kit's decap cells break a Metal1 rule,
  so the chip's decoupling must also serve the block.

Hand-off results
----------------

The release run *release-1.1* is ``make signoff`` from a clean clone of
commit b41a8dc (tag release-1.1). It rebuilt release 1.0 from synthesis
and then the ECO layout, ran the own checks on both, the whole sign-off
run of each level and the final path reports on their parasitics. Both
levels gave SIGNOFF PASS. The release 1.0 layout in that run is
identical to that of *release-1.0* (the same DEF, byte for byte), and
its figures equal those of *release-1.0* (*release-1.1-block*). The ECO
moved none of the figures below by more than the table shows:

.. list-table:: Release 1.1 against release 1.0, and the compact derivative
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.0
     - derivative (1.2)
   * - setup, func slow / shift and capture slow (ns)
     - +0.411 / +5.252
     - +0.410 / +5.243
     - +0.792 / +5.914
   * - hold, func fast / shift and capture fast (ns)
     - +0.022 / +0.073
     - +0.022 / +0.073
     - +0.047 / +0.093
   * - hold, func slow / shift and capture slow (ns)
     - +0.216 / +0.311
     - +0.216 / +0.307
     - +0.180 / +0.339
   * - ``clk_core`` mean / latest, slow (ns)
     - 2.328 / 2.455
     - 2.327 / 2.456
     - 2.337 / 2.419
   * - ``clk_cfg`` mean / latest, slow (ns)
     - 2.324 / 2.339
     - 2.323 / 2.337
     - 2.392 / 2.405
   * - scan clocks, latest, slow (ns)
     - 2.042 to 2.263
     - 2.038 to 2.263
     - 2.056 to 2.175
   * - SRAM clock leads (ns)
     - 0.919 to 0.980
     - 0.919 to 0.980
     - 0.927 to 0.979
   * - power, workload, typical (mW)
     - 50.05
     - 49.95
     - 49.43
   * - static drop, workload, VDD (mV)
     - 3.46
     - 3.46
     - 3.73
   * - static drop, shift, VDD / VSS (mV)
     - 2.94 / 3.08 at 31.74 mW
     - 2.91 / 3.07 at 31.68 mW
     - 3.11 / 2.42 at 31.13 mW
   * - cell area (um2)
     - 901,323
     - 899,953
     - 910,157
   * - die, utilization
     - 2,500 x 1,667 um, 53.0%
     - 2,500 x 1,667 um, 53.0%
     - 2,250 x 1,500 um, 66.1%

The derivative's figures are from its level in the release run
*release-1.2* (``make signoff`` from a clean clone of commit a197e46),
which built all three levels; release 1.0 and 1.1 came out identical to
their release runs there. The derivative's clock means and latest
arrivals are those of ``make compact-clock-report`` on extracted routes;
sign-off's own means (``clk_core`` 2.340 ns, ``clk_cfg`` 2.330 ns) count
the clock pins slightly differently. Its worst functional hold path ends
on an SRAM BIST address pin, as at the block's levels.

The worst paths are the same in both releases. The tables in the rest
of this section are those of release 1.0 (*release-1.0*), whose
figures the table above compares, and the run records on sign-off, on
the clock trees and of the clip flag ECO hold the reports they come
from.

Some figures are estimates, because they rest on a model of the SRAMs
that is not the full memory:

* The static drop treats each SRAM as its supply pins drawing the
  current of its Liberty model. The grid inside the macros is not part
  of the solve.
* Timing at the fast corner uses the kit's SRAM models at 1.32 V and
  -55 C, the nearest corner that the kit ships, beside standard cells at
  -40 C. The worst functional hold path ends on an SRAM pin.
* DRC and LVS treat the SRAMs as black boxes.

Static IR drop
~~~~~~~~~~~~~~

Both workloads are judged against 2% of 1.2 V (24 mV) per rail, at the
typical corner with ideal supplies at the six taps of each net. The
shift-mode drop comes from ``make ir-shift`` in the own checks of
*release-1.0*, with every chain shifting random data at 40 MHz. The
full-load drop comes from the sign-off run of *release-1.0*, with the activity
of the testbench's workload run (all chains streaming, with the analyzer
and tap update running). The static solve is linear in the current, so
the drop at 1.25 times full-load power is the full-load drop times 1.25,
scaled and not solved again.

.. list-table:: Static drop per rail, *release-1.0* (estimates, SRAMs as currents at their pins)
   :header-rows: 1

   * - workload
     - power
     - rail
     - worst drop
     - of 1.2 V
     - worst location (um)
   * - scan shift, random data at 40 MHz
     - 31.68 mW
     - VDD
     - 2.91 mV
     - 0.24%
     - ``input7874`` (876.9, 1,617.7)
   * - scan shift, random data at 40 MHz
     - 31.68 mW
     - VSS
     - 3.07 mV
     - 0.26%
     - ``clkbuf_0_clk_core_group0`` (1,053.4, 1,092.8)
   * - full load
     - 49.95 mW
     - VDD
     - 3.46 mV
     - 0.29%
     - ``clkbuf_2_0__f_clk_core_group1`` (871.92, 1,065.45)
   * - full load
     - 49.95 mW
     - VSS
     - 3.39 mV
     - 0.28%
     - ``_060228_`` (1,068.04, 1,092.27)
   * - 1.25 times full load
     - 62.44 mW
     - VDD
     - 4.32 mV
     - 0.36%
     - as at full load
   * - 1.25 times full load
     - 62.44 mW
     - VSS
     - 4.24 mV
     - 0.35%
     - as at full load

Sign-off itself judges the full-load drop against 1.6% at the measured
power, which is the same limit. The drop map of the shift case, with
both rails, is the picture below (run record Shift-mode IR drop map).
The map that *release-1.0* drew is the same file as the committed one.

.. image:: ../runs/ir_shift_map.png
   :width: 640

The shift figure rests on average currents, with 0.5 toggles per flop
and 2p(1 - p) per gate output each 25 ns cycle and the SRAM enables low.
It ignores the correlation between neighbouring flops of a chain and the
stagger. The same report gives a second estimate from transition density
propagated through the logic, 121.29 mW with 17.89 mV on VDD and 16.89
mV on VSS, which the check does not judge. It is still below 24 mV, but
the chip's supply should be sized for scan shift with that power in
mind. The full-load power comes from a simulation without cell delays,
so glitch power is left out.

Hold
~~~~

.. list-table:: Worst hold slack per mode and corner, *release-1.0*
   :header-rows: 1

   * - mode, corner
     - final path reports (ns)
     - sign-off (ns)
     - worst path
   * - functional, fast
     - 0.023
     - 0.022
     - ``u_mbist.data_q`` to ``acc_im.u_macro/A_BIST_DIN[0]``
   * - functional, slow
     - 0.216
     - 0.216
     - the same path
   * - shift, fast
     - 0.073
     - 0.073
     - ``acc_re.u_port_b.obs_q[2]`` to ``u_rst_core.meta_n`` (scan hop)
   * - shift, slow
     - 0.307
     - 0.307
     - ``u_corrector.u_taps.g_shadow_chain[2].g_shadow_tap[0].value[21]``
       to ``u_corrector.u_taps.g_active[2].value[21]``
   * - capture, fast
     - 0.073
     - 0.073
     - the same path as in shift, fast
   * - capture, slow
     - 0.307
     - 0.307
     - the same path as in shift, slow

The worst hold slack between scan groups in shift mode, from the final
path reports of *release-1.0* (row launches, column captures, ns):

.. list-table:: Fast corner (1.32 V, -40 C)
   :header-rows: 1
   :stub-columns: 1

   * - launch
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

.. list-table:: Slow corner (1.08 V, 125 C)
   :header-rows: 1
   :stub-columns: 1

   * - launch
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

Between groups the nearest capture edge lies a quarter period (6.25 ns)
or more from the launch, so no path between groups comes near a hold
miss. The smallest of those slacks (6.398 ns at the fast corner) would
shrink by as much as the stagger, should the chip's test controller use
a smaller one.

Setup
~~~~~

.. list-table:: Worst setup slack per mode at the slow corner, *release-1.0*
   :header-rows: 1

   * - mode
     - final path reports (ns)
     - sign-off (ns)
     - worst path
   * - functional
     - 0.425
     - 0.410
     - ``rst_core_n`` to ``u_rst_core.u_test_mux/A1``, against the
       8.333 ns bound of the reset
   * - functional, between registers
     - 0.544
     - 
     - ``u_corrector.stage3_window[37]`` to
       ``u_corrector.g_product[1].cross_q[22]``
   * - shift
     - 5.254
     - 5.243
     - ``rst_core_n`` to the reset pin of ``u_output_stage.in_flight[3]``
       (recovery)
   * - capture
     - 5.254
     - 5.243
     - the same path as in shift

The final path reports and sign-off differ by up to 0.015 ns on the same
paths. The cause was not traced, and the sign-off figure is the one that
is judged.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Insertion delay from each clock port to its registers at the slow corner,
from ``make clock-report`` in the own checks of *release-1.0*, with
nominal extraction (ns):

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - mean
     - earliest
     - latest
     - spread
   * - ``clk_core``
     - 5,760
     - 2.327
     - 2.226
     - 2.456
     - 0.230
   * - ``clk_cfg``
     - 101
     - 2.323
     - 2.302
     - 2.337
     - 0.035
   * - ``scan_clk0``
     - 1,505
     - 2.078
     - 1.988
     - 2.164
     - 0.176
   * - ``scan_clk1``
     - 1,505
     - 1.944
     - 1.887
     - 2.038
     - 0.151
   * - ``scan_clk2``
     - 1,505
     - 2.026
     - 1.931
     - 2.161
     - 0.230
   * - ``scan_clk3``
     - 1,506
     - 2.145
     - 2.080
     - 2.263
     - 0.183

The ``clk_cfg`` mean minus the ``clk_core`` mean is -0.005 ns. The SRAM
clock pins are not counted, because they are taken 0.919 to 0.980 ns
ahead of the register mean by design. Capture mode shares the shift
trees and was not reported separately.

Sign-off reports the mean clock arrival at each corner on its
scaled parasitics (*release-1.0*, ns):

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk_core``
     - 2.347
     - 1.498
     - 1.014
   * - ``clk_cfg``
     - 2.289
     - 1.443
     - 0.981
   * - ``scan_clk0``
     - 2.135
     - 1.361
     - 0.926
   * - ``scan_clk1``
     - 1.970
     - 1.263
     - 0.870
   * - ``scan_clk2``
     - 2.072
     - 1.331
     - 0.915
   * - ``scan_clk3``
     - 2.163
     - 1.379
     - 0.945

These means differ from the clock report by up to 0.06 ns at the slow
corner, and give ``clk_cfg`` 0.057 ns ahead of ``clk_core`` there. Both
figures are within the 0.1 ns limit between the two trees. We have not
traced the difference between the two measurements.
