Eelpout-IQC integration notes
=============================

These notes are for the chip team that places ``eelpout_iqc`` in the
transceiver. The block is one hardened macro with its own clock trees,
power grid taps and scan chains.

Clocks
------

* ``clk_core`` (120 MHz) and ``clk_cfg`` (60 MHz) must come from one
  source, with every rising edge of ``clk_cfg`` on a rising edge of
  ``clk_core``. Paths between them are timed inside the block as
  synchronous paths of one core period, so the chip must balance the two
  ports to each other as well as to the block's neighbours.
* Each clock has an insertion delay of at most 3.0 ns at the slow corner
  from its port to the registers. On the signed-off layout the mean is
  2.33 ns for ``clk_core``, 2.32 ns for ``clk_cfg`` and 1.94 to 2.15 ns
  for the scan clocks (slow corner, run *route-5* in the run record on
  the clock trees); the
  timing views carry each corner's figures.
* ``scan_clk0`` to ``scan_clk3`` come from the chip's test controller,
  40 MHz, each 6.25 ns behind the previous one in shift mode, all aligned
  for the capture pulse. Leave at least one idle 25 ns period with
  ``scan_en`` settled between the last shift edge of ``scan_clk3`` and
  the capture pulse, and again before shifting resumes.

Resets
------

Both resets are asynchronous, active low, and synchronized inside the
block. Hold each low for at least 4 cycles of its own clock. In test
modes the ports drive the resets directly, so the tester controls them.

Ports and timing
----------------

Every port is budgeted against the clock of its interface and the mean
clock arrival at the block's registers: 3.3 ns of input delay from the
decimator, 3.75 ns of output delay to the channel filter, 9.2 ns in and
out on AXI4-Lite, and 10 ns on every port in shift and capture. The
block assumes a ``sg13g2_buf_4`` driving each input and 20 fF on each
output. The pin order and edges are in the pin-order view of the
hand-off, following the implementation plan's pin table.

Power
-----

The block has six supply taps per net on TopMetal1 at the north and
south die edges (see the implementation plan's power grid section). The
chip feeds them through TopMetal2, which the block leaves free. The
block's static drop stays within 1.6% at full-load power and 2% in scan
shift, as its share of the chip's budget.

Test
----

* Functional mode: ``test_mode`` = 0, ``scan_en`` = 0.
* Scan: eight chains in four groups; chains 2g and 2g + 1 shift on
  ``scan_clkg``. Chain lengths are in the scan report of the hand-off.
* Memory BIST runs in functional mode on ``clk_core`` from a rising edge
  of ``mbist_start``, with or without input traffic, and reports on
  ``mbist_done`` and ``mbist_fail``.

Hand-off views
--------------

``make handoff`` builds the GDS, LEF, Liberty for each corner, the final
netlist, SPEF, the SDC of every mode and the pin order from the routed
database. The block measures 2,500 x 1,667 um. Each Liberty model is
written in a session with only its own corner loaded, and from the
constraints without their driving cells. The platform's extraction rules
are nominal only, so both SPEF files hold the same parasitics.
