Placement flow trials
=====================

These runs took the first full netlist through ``make placed``,
``make trial_cts`` and ``make image`` and settled the power grid, the
global placement mode and the placing of the SRAM read registers. The
RTL was the working tree at commit 0fc71fd, in which ``analyzer_ctrl``,
``tap_update`` and its two tables had not yet landed, at the default
``CONJ_TAPS`` of 4. Timing is at the slow corner in functional mode, with
ideal clocks, the 5% derates and the clock uncertainties of the
constraints, on wires estimated from the placement.

Final run
---------

The final run is *placed-4*, in ``build/layout``. Each stage took 0 to
7 s on 8 threads, and the whole chain from synthesis to the picture
about 35 s.

.. list-table::
   :header-rows: 1

   * - figure
     - placed-4
   * - cells after synthesis
     - 48,046 (46,539 logic cells, 1,497 buffers, 10 ties)
   * - flops, clock gates, scan observation flops
     - 6,502, 112, 160
   * - cells after placement and repair
     - 55,299 (867,519 um2), and 10 macros (1,180,200 um2)
   * - utilization of the core (3,765,642 um2)
     - 54.4%
   * - setup WNS, TNS
     - +0.537 ns, 0 ns
   * - hold WNS, TNS (before the tree)
     - -0.481 ns, -14.7 ns
   * - trial tree, ``clk_core`` insertion delay, mean and latest
     - 2.150 ns, 2.206 ns (limit 3.0 ns)
   * - trial tree, ``clk_cfg`` insertion delay, mean and latest
     - 1.101 ns, 1.112 ns

A synthesis at ``CONJ_TAPS`` = 3 (run *synth-taps3*, synthesis only)
gave 42,121 logic cells, 5,709 flops and 104 clock gates.

The worst setup path runs from ``acc_im.u_port_a.rdata_q[1]`` to
``u_tap_update.sum_im[37]``. The worst hold paths end at the data pins of
``cap_buf2`` and ``fft_bank1``, as the plan expects before the early SRAM
clock branch exists.

An early sign-off run (``signoff run --early build/layout/6_placed.def``,
own output folder) passed lock, sdc (34 of 34), constrained (26 of 26)
and exceptions (3 of 3), with the verdict SIGNOFF PARTIAL.

Decisions
---------

Rails fed from TopMetal1. With the Metal1 rails joined to the Metal5
straps, pdngen stopped with PDN-0179 and listed every logic band as a
remaining channel: the two layers run parallel, so only the rails under
a strap were joined. The rails are now fed by via stacks from the
TopMetal1 straps, four cuts wide to keep most Metal2 and Metal4 tracks
free. With the Metal5 straps on a rail, VDD still had 50 remaining
channels, because the stacks of one net hit the other net's strap. The
straps now sit in the middle of a row (offset 20.79 um) and none remain.

Timing-driven global placement. Without it (run *placed-1*, on an
earlier state of the RTL with 49,168 cells) the worst path, from
``u_corrector.stage3_taps`` through a 0.204 pF net, missed by 0.985 ns.
The single tie net that holds every scan input until the stitch was the
reason to wait. Held by ``dont_touch`` during placement, with the scan
outputs and test controls, it no longer matters (run *placed-2*, same
netlist).

SRAM read registers. In run *placed-3*, 35 macro output pins were over
their 64 fF limit, 21 of them on ``cap_buf0``: the placer had drawn the
read registers towards their readers, and ``improve_placement`` moved
cells again after the repair. A strip of rows in front of each macro
still left 31, because the registers moved along it (+0.406 ns). A
repair after the placement improvement cleared them, but with buffers on
the macro outputs, where the plan wants nothing ahead of the read
register. Each read register is now fixed in front of its own pin, and
the repair follows the placement improvement (run *placed-4*).

Sign-off views and the shift bound. The first early sign-off run could
not read the placed DEF (ODB-0167): the kit's technology LEF names the
TopMetal1 via rule ``viaTop1Array``, the flow platform's, which sign-off
reads, ``viagen56``. The flow now takes the standard cells' LEF and
Liberty from the platform. The second run failed ``crossings/shift``
because the setup false paths between scan clocks left those paths with
no bound (1,527 reset pins from ``scan_clk0`` to ``scan_clk1`` alone). They are now held to one scan period by
``set_max_delay``, and hold is still timed.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - change
     - setup WNS / TNS (ns)
     - output pins over 64 fF
   * - placed-1
     - 49,168 cells
     - wire-length placement
     - -0.985 / -10.16
     - not counted
   * - placed-2
     - 49,168 cells
     - timing-driven placement, scan nets held
     - +0.583 / 0
     - not counted
   * - placed-3
     - 48,046 cells
     - as placed-2, platform views
     - +0.318 / 0
     - 35
   * - placed-4
     - 48,046 cells
     - read registers fixed at their pins, repair last
     - +0.537 / 0
     - 0

Checks seen to fail
-------------------

Each check of the flow was run once on a bad input, with these results.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - constraint check (``check_constraints``)
     - the AXI output delays deleted from a copy of the functional constraints
     - every AXI output reported, exit 1
   * - constraint names
     - ``in_vald`` for ``in_valid`` in a copy of the functional constraints
     - STA-0366, the run stops under the no-guess rule, exit 2
   * - macro check (``check_macros``)
     - ``acc_im`` unfixed, turned to MX and moved 3 dbu
     - three faults, exit 1
   * - supply check
     - the three north VDD edge bars removed
     - two VDD taps cut off (PSM-0069)
   * - test mode port groups
     - an early sign-off run on ``4_gpl.def`` without the scan stage
     - the shift and capture constraints refuse to load

Not run or not met
------------------

* Utilization is 54.4% against the plan's 53%, because synthesis gives
  46,539 logic cells against the 32,000 planned. The outline is to be
  recomputed at RTL freeze.
* No routing, extraction, hold repair or IR-drop analysis was run, and
  no clock tree beyond the trial. The trial tree has no early SRAM
  branch, and the ``clk_cfg`` tree is 1.0 ns shorter than the core tree,
  against the plan's 0.1 ns.
* The pulse-width and period checks fail on 5,870 clock pins before the
  tree, because the clock nets are still unbuffered; they were not
  judged.
* The VDD and VSS edge bars each run over half of their third of the
  width, west of a VDD tap and east of a VSS tap, so that the nets do
  not cross on TopMetal1.
