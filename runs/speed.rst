Speed grade eelpout_iqc_135
===========================

Release 1.3 adds ``eelpout_iqc_135``: release 1.1 at 135 MHz
(``clk_core`` 7.407 ns, ``clk_cfg`` 14.814 ns), a drop-in in the same
outline, pins and taps (the Eelpout-IQC implementation plan, Release
1.3). This record gives the screen that chose the RTL changes, the
changes, the layout's timing by class from placement to sign-off, and
what was not met or not checked. The runs are listed at the end.

Screen
------

Release 1.1's routed database at 7.407 / 14.814 ns, func mode, slow
corner (*speed-screen*). Core paths and paths between the domains are
timed with one core period, so they lose 0.926 ns against 8.333 ns; cfg
register paths and AXI4-Lite port paths lose 1.852 ns. 148 endpoints
fail; no cfg-to-cfg register path fails.

.. list-table::
   :header-rows: 1

   * - domain
     - unit
     - failing endpoints
     - worst (ns)
     - worst path
   * - input port, set_max_delay
     - ``u_rst_core`` from ``rst_core_n``
     - 1
     - -0.500
     - ``rst_core_n`` to ``u_rst_core.u_test_mux/A1``
   * - core
     - ``u_corrector``
     - 43
     - -0.385
     - ``stage3_window[37]`` to ``g_product[1].cross_q[22]``
   * - core
     - ``u_tap_update``
     - 21
     - -0.352
     - ``op_b0[1]`` to ``product0[34]``
   * - core
     - ``u_stats``
     - 26
     - -0.316
     - ``fft_bank1.u_port_a.rdata_q[0]`` to ``square_upper_im[29]``
   * - core
     - ``u_fft``
     - 12
     - -0.265
     - ``bottom_operand_q[7]`` to ``u_butterfly.prod_ii[30]``
   * - cfg to core
     - ``u_input_stage``
     - 43
     - -0.176
     - ``u_regs.dc_shift_q[2]`` to ``g_estimate[2].value[23]``
   * - AXI4-Lite input port
     - ``u_regs`` from ``s_axi_araddr``
     - 2
     - -0.161
     - ``s_axi_araddr[7]`` to ``u_regs.rdata_q[31]``

The three paths that the plan named from release 1.0's final paths are
there: the core reset's 1.2 mm net, the corrector's conjugate product and
the tap update's product.

RTL changes
-----------

Two modules changed, each as a copy under ``speed/rtl/`` that replaces
release 1.1's patched module in the grade's copy of the sources
(``make speed-src``). Each output of each copy equals release 1.1's on
every cycle on random stimulus (``make speed-compare``: corrector
200,000 cycles, register file 100,000 cfg cycles with resets and
requests on the same edges), and five one-line edits of the copies each
fail that comparison (``make speed-compare-cases``).

.. list-table::
   :header-rows: 1

   * - change
     - path that asked for it, slack in *speed-screen*
     - slack on the grade, placed (ideal clocks) and routed
   * - Corrector: stage 3 registers the multiplier operands and the
       three pre-adds (wi + wq, di + dq, di - dq) of each tap, so that
       stage 4 holds the three products alone. Latency, clip flag edge
       and results unchanged (the specification, Speed grade).
     - ``stage3_window[37]`` to ``g_product[1].cross_q[22]``, -0.385 ns;
       43 corrector endpoints failed
     - worst corrector path +0.407 ns placed (``stage3_di[1]`` to
       ``g_product[0].shared[27]``), +0.377 ns routed
       (``u_input_stage.dc_chain_q[0]`` to ``stage3_w_sum[49]``, the new
       stage 3 is now the corrector's longest)
   * - Register file: ``ARADDR`` is registered on every edge while
       ``ARREADY`` is low, and the read is decoded from that register on
       the handshake edge, so ``RVALID`` still rises on the next edge.
     - ``s_axi_araddr[7]`` to ``u_regs.rdata_q[31]``, -0.161 ns
     - no path from ``s_axi_araddr`` under 3.0 ns of slack routed; the
       worst AXI4-Lite input path is now ``s_axi_awaddr[3]`` to
       ``u_regs.data_q[7]``, +1.158 ns, and ``rdata_q`` is reached from
       ``s_axi_arvalid`` with +2.590 ns

The other groups were left to placement and repair, since their
registers would add flops without need: on release 1.1's RTL the grade's
first routed layout (*speed-try0*) met setup at sign-off with +0.161 ns
(``acc_up`` read data to ``u_tap_update.power``), +0.252 ns in the tap
update's product, +0.253 ns on the accumulator's write into ``acc_up``
and +0.264 ns from ``rst_core_n`` to the test mux. On the grade's RTL,
routed (*speed-try1*, ``make speed-classes-final``):

.. list-table::
   :header-rows: 1

   * - group
     - screen (ns)
     - grade, routed (ns)
     - worst path on the grade
   * - ``rst_core_n`` to the test mux
     - -0.500
     - +0.606
     - planned repeaters (below)
   * - ``rst_core_n`` to ``u_rst_core.meta_n``
     - 
     - +0.231
     - the same chain
   * - tap update
     - -0.352
     - +0.190
     - ``acc_up.u_port_a.rdata_q[1]`` to ``u_tap_update.power[31]``
   * - statistics
     - -0.316
     - +0.290
     - ``fft_bank1.u_port_a.rdata_q[3]`` to ``square_upper_im[29]``
   * - butterfly
     - -0.265
     - +0.309
     - ``bottom_operand_q[8]`` to ``u_butterfly.prod_ri[30]``
   * - cfg to core, input stage
     - -0.176
     - +2.293
     - ``u_regs.dc_bypass_q`` to ``g_estimate[3].value[25]``
   * - cfg to core, tap update
     - 
     - +0.549
     - ``u_regs.step_q[2]`` to ``u_tap_update.rounded[3]``

Function on the grade's RTL
---------------------------

*speed-bench* ran the locked bench of release 1.1, unchanged, at
``+period_ns=7.407``: all twelve runs pass (workload, stalls, bursts,
stepmax, fullscale, bist_mid, bist, axi, resets, test, clip,
clip_resets). Coverage is 99.1% of lines and 98.7% of branches; the
mutants are caught at 93.3% overall and 95.0% in control (bars 85% and
70%), with the same three survivors as at release 1.1, each listed with
its reason under ``mutant_survivors`` in ``signoff/pending``; none lies in
a module that the grade changed. The workload run's figures: latency 8
cycles, snapshot 4,800 cycles (at most 9,600), no input stall.

Layout
------

The grade runs the block's stage scripts with ``flow/speed.tcl`` in
``build/speed/``. What the settings file adds, and why:

* Pins at release 1.1's abstract (``released_pins``). ``make
  speed-check-pins`` on the placed DEF: 199 pins, 209 shapes, 0
  differences against ``handoff/eelpout_iqc.lef`` and its pin order; the
  same on the final DEF (``speed-check-pins-final``). The bad case
  (``in_valid`` moved 10 um) fails with three differences, all on that
  pin.
* ``rst_core_n`` gets 5 x ``sg13g2_buf_8`` over 1,280 um to its two
  sinks (``flow/repeaters.tcl``), in place of 4 repair buffers, and the
  chain is held against repair.
* Port buffers held (``keep_port_buffers``): in *speed-try0* setup repair
  took out ``s_axi_araddr[4]``'s input buffer and sign-off's port buffer
  check failed; 179 port buffers are held now.
* Hold margin 0.10 ns: *speed-try0* kept -0.004 ns at the fast corner
  on ``in_data[2]``'s input register and -0.080 ns (slow) and -0.057 ns
  (fast) in capture mode from ``s_axi_rready`` to ``u_regs.rvalid_q``.
* The SRAM lead window stays 0.90 to 1.00 ns (below).

Utilization: 52.1% after placement (cells 864,210 um2 and macros
1,180,200 um2 over a core of 3,927,367 um2), against the grade's ceiling
of 55% from its first synthesis; the floorplan check passes every item
(``make speed-check-floorplan``), and its bad case, the placed compact
derivative held to the grade's targets, fails on the die and on
utilization (64.4%). The routed layout holds 912,840 um2 of cells:
53.3%, 0.3 points over the block's 53%, which the grade's fixed outline
and its faster repair explain (the implementation plan, Release 1.3).

Placed timing
-------------

Slow corner, func mode, ideal clocks, with the scan flops, the clock
gates, the 5% derates and the uncertainties in (``make
speed-classes-placed``, every endpoint under 0.5 ns; *speed-try1*):
worst -0.090 ns, within 5% of 7.407 ns (0.370 ns), so the flow went on
to the trees.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints under 0.5 ns
     - worst (ns)
     - worst path
   * - SRAM reads (no lead yet: the SRAM clocks lead by 0.9 to 1.0 ns
       once the trees are built)
     - 256
     - -0.090
     - ``acc_im.u_macro/B_DOUT[31]`` to ``u_port_b.rdata_q[31]``
   * - cfg to core
     - 26
     - -0.003
     - ``u_regs.step_q[2]`` to ``u_tap_update.rounded[3]``
   * - statistics
     - 19
     - +0.186
     - ``fft_bank1.u_port_b.rdata_q[17]`` to ``square_lower_re[29]``
   * - tap update
     - 15
     - +0.311
     - ``acc_up.u_port_a.rdata_q[11]`` to ``pair_a[16]``
   * - corrector
     - 7
     - +0.407
     - ``stage3_di[1]`` to ``g_product[0].shared[27]``
   * - butterfly
     - 3
     - +0.408
     - ``prod_ir[0]`` to ``bottom_q[15]``
   * - input port
     - 2
     - +0.435
     - ``out_ready`` to ``u_output_stage.head_data[6]``

Trial tree
----------

``make speed-trial_cts`` on the placed grade, with the cfg tree padded as
the balance stage pads it: ``clk_core`` 5,902 sinks, mean 2.244 ns,
latest 2.296 ns; ``clk_cfg`` 116 sinks, mean 2.243 ns, latest 2.250 ns
(limit 3.0 ns); the cfg mean 0.001 ns ahead of the core mean (limit
0.1 ns). The latest output registers come 0.035 ns (``clk_core``,
``out_data[13]``) and 0.007 ns (``clk_cfg``, ``s_axi_rdata[9]``) after
their clock's mean, which is all the output budget they lose.

Trees as built
--------------

The clock report on extracted routes (``make speed-clock-report``, slow
corner): ``clk_core`` mean 2.382 ns, latest 2.523 ns; ``clk_cfg`` mean
2.401 ns, latest 2.406 ns; cfg mean 0.019 ns behind core; scan clocks
latest 2.132 to 2.236 ns in shift mode; SRAM leads 0.932 to 0.984 ns,
all ten in the window; 225 hold cells, 0.25% of cell area. Latest output
registers against the mean: ``clk_core`` +0.084 ns (the shadow tap
register behind ``scan_out[3]``, which func mode times with the core
budget), ``clk_cfg`` +0.003 ns. Sign-off's port skew: ``clk_core``
0.156 ns, ``clk_cfg`` 0.012 ns at the slow corner (at most 0.5 ns).

SRAM lead window
----------------

``make speed-sram-paths`` on *speed-try1*'s parasitics gives each SRAM's
read and write setup and hold at its lead; the implementation plan
derives the window from them (Release 1.3, SRAM lead window). Slow
corner, on sign-off's parasitics::

    sram                    lead  read_setup   read_hold write_setup  write_hold
    acc_im.u_macro         1.106       0.766       5.102       1.035       0.592
    acc_up.u_macro         1.091       0.843       5.018       0.461       0.381
    cap_buf2.u_macro       1.040       1.979       4.026       2.104       0.265
    lead window at slow: 0.776 ns (write hold of cap_buf2.u_macro) to
    1.552 ns (write setup of acc_up.u_macro)

At the fast corner the window is 0.434 ns (write hold of ``acc_up``) to
1.783 ns (read hold of ``cap_buf0``) in that corner's leads, against
leads of 0.459 to 0.528 ns there. The 512x32 read keeps 0.766 ns, as the
plan expected (about 0.77 ns).

Closure
-------

The flow's own timing at each stage (*speed-try1*; worst setup/hold in
ns, slow func and fast func):

.. list-table::
   :header-rows: 1

   * - stage
     - slow
     - fast
     - note
   * - placed, ideal clocks
     - -0.090 / -0.552
     - 
     - hold before the tree is not judged
   * - tree built
     - -0.372 / 0.082
     - 2.143 / 0.009
     - capture fast hold -0.011
   * - after repair, legalized
     - 0.140 / 0.192
     - 2.215 / 0.103
     - hold cells 1,085 um2
   * - global route
     - 0.272 / -0.040
     - 2.355 / 0.007
     - 35 gcell edges over the adjusted capacity, all with free tracks
   * - repaired at global route
     - 0.292 / 0.286
     - 2.366 / 0.086
     - 
   * - after antenna repair
     - 0.247 / 0.284
     - 2.326 / 0.097
     - cell area 912,747 um2
   * - detailed route
     - 
     - 
     - 8 router markers after the first pass, 0 after the last
   * - ECO stage
     - 
     - 
     - SRAM clock branch cells swapped or padded on eight macros to
       bring their leads back into the window on extracted routes
       (0.895 to 1.035 ns before, 0.932 to 0.984 ns after)

Detailed routing started with no overflow and setup at +0.247 ns. The
scripted ECO stage on the routed database (``flow/eco.tcl``) mends only
SRAM leads; sign-off found no setup or hold violation on the final
layout, so no timing violation was left for an ECO. The flow ran to GDS
in 4.5 minutes at 8 threads.

Sign-off
--------

Lines of the grade's whole sign-off run. *speed-try1* passed 30 checks
and failed only ``rebuilt`` (no views committed yet) and ``record`` (no
rows yet). *release-1.3*, on the same layout with the views committed,
gave the same lines and figures and wrote the grade's rows; the release
bars then passed on them:

::

    SIGNOFF PASS eelpout_iqc_135: 31 passed; not applicable: frozen, levels, record   (release-1.3)
    PASS  rebuilt      8 of 8 items passed, 1 s                                        (release-1.3-bars)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eelpout_iqc_135: 32 passed; not applicable: frozen, levels
    figures: bench_input_stall_cycles=0 bench_snapshot_cycles=4800 bench_latency_cycles=8
      synth_cells=50381 cell_area_um2=9.1284e+05 wire_length_um=3.5143e+06 power_mw=57.03
      period_ns=7.407 setup_slack_ns=0.18947 hold_slack_ns=0.054013



* slack: setup +0.189 ns (func, slow; ``acc_up.u_port_a.rdata_q[1]`` to
  ``u_tap_update.power[31]``), hold +0.054 ns (func, fast; ``in_valid``
  to its input register); shift and capture setup +7.422 ns, hold
  +0.071 ns (fast); output setup +1.171 ns (func, slow).
* clocks: 6,018 clock pins in func mode; port skew ``clk_core``
  0.156 ns, ``clk_cfg`` 0.012 ns (slow), scan clocks 0.028 to 0.070 ns;
  clock slew 52.7 ps at most (150 ps).
* power: 57.03 mW on the bench's workload run at 7.407 ns, typical
  corner; ir: 0.338% (4.05 mV) on VDD and 0.325% (3.90 mV) on VSS, at
  most 1.6%.
* drc: 590 KLayout rules, no marker (the kit's extra rules left out, as
  at the other levels); lvs 11 of 11; routing: 0 of 61,068 signal nets
  open, 0 violations; antenna: 0 nets.
* size: 49,062 cells, buffers and ties aside (at most 96,000).
* equiv: 71 of 71 outputs and 6,158 of 6,158 registers' next states
  proved equal to the synthesized netlist.
* faults: the ten planted SRAM faults each caught by the BIST run alone.

The own checks on the grade's layout (``make speed-own-checks``, 19 of
19 in *speed-try1*): clock report, equivalence of the final netlist with
the grade's RTL in functional and capture mode and its two bad copies,
reset simulation and its seven cases, scan flush, scan capture (seeds 1
to 4, aligned and staggered) and its case, the shift-mode drop and its
three cases, the views and their two cases, the drop map, the pins on
the final DEF, the period check and its case, and the comparison of the
changed modules with its five cases. Shift-mode static drop: 2.50 mV
(0.21%) on VDD and 2.62 mV (0.22%) on VSS at 31.68 mW with 6,158 flops
toggling, limit 2% (``runs/ir_shift_map_135.png``). Between the
domains (``make speed-final-paths``):

.. list-table:: Worst slack between the domains (ns)
   :header-rows: 1

   * - launch to capture
     - corner
     - setup
     - hold
   * - ``clk_core`` to ``clk_cfg``
     - slow
     - 2.192
     - 0.420
   * - ``clk_cfg`` to ``clk_core``
     - slow
     - 0.549
     - 0.380
   * - ``clk_core`` to ``clk_cfg``
     - fast
     - 5.186
     - 0.158
   * - ``clk_cfg`` to ``clk_core``
     - fast
     - 4.560
     - 0.075

So a ``clk_cfg`` edge may come up to 0.158 ns late at its port (the hold
of ``clk_core`` to ``clk_cfg`` at the fast corner) and up to 0.075 ns
early (the hold of ``clk_cfg`` to ``clk_core``), where release 1.1
allows 0.104 and 0.155 ns. Hold slack between scan groups in shift mode
is at least 6.407 ns between groups and 0.073 ns inside one (fast).

Against release 1.1
-------------------

Release 1.1's figures are from its release run *release-1.1*.

.. list-table::
   :header-rows: 1

   * - figure
     - speed grade
     - release 1.1
   * - clocks
     - 7.407 / 14.814 ns
     - 8.333 / 16.666 ns
   * - setup, func slow
     - +0.189 ns
     - +0.411 ns
   * - hold, all modes, fast
     - +0.054 ns
     - +0.022 ns
   * - synthesized cells (sign-off's count)
     - 50,381
     - 49,997
   * - flops (scan)
     - 6,158
     - 6,031
   * - cell area, routed
     - 912,840 um2 (53.3%)
     - 901,323 um2 (53.0%)
   * - wire length
     - 3.514 m
     - 3.617 m
   * - power, workload
     - 57.03 mW
     - 50.05 mW
   * - static drop, workload
     - 4.05 mV, 0.34%
     - 3.46 mV, 0.29%
   * - static drop, shift
     - 2.62 mV (VSS), 31.68 mW
     - 3.08 mV (VSS)
   * - ``clk_core`` latest, slow
     - 2.523 ns
     - 2.455 ns
   * - ``clk_cfg`` against ``clk_core``
     - +0.019 ns
     - -0.004 ns
   * - SRAM leads
     - 0.932 to 0.984 ns
     - 0.919 to 0.980 ns
   * - port skew, ``clk_core``
     - 0.156 ns
     - 0.107 ns
   * - hold cells
     - 0.25%
     - 0.18%
   * - scan chains
     - 769 to 770 flops (0.13%)
     - 752 to 758 (0.80%)
   * - ``clk_cfg`` port edge
     - 0.158 ns late, 0.075 ns early
     - 0.104 late, 0.155 early

What failed or was not checked
------------------------------

* *speed-try0*, on release 1.1's RTL: sign-off's port buffer check
  failed (``s_axi_araddr[4]``'s buffer removed by setup repair) and hold
  failed at the fast corner (-0.004 ns) and in capture mode (-0.080 ns).
  Both were fixed in the settings (held port buffers, hold margin
  0.10 ns), not by waivers.
* The first keep-port-buffer rule held the port nets themselves, which
  the tree stage must connect to (``test_mode``); it stopped the tree
  stage, and the rule now holds the buffers.
* The tap update, statistics and butterfly were not pipelined: they
  meet setup after repair, with +0.190 to +0.309 ns at the slow corner.
  A later grade above 135 MHz would start with them.
* The shift-mode equivalence is not proved, as at the other levels.
* The kit's extra DRC rules and density were not run, as at the other
  levels.
* The grade's screen ran on release 1.1's database as the release 1.2
  commit's make rebuilds it (its final DEF is identical by checksum to
  that of *release-1.3*'s ECO level), with parasitics from a sign-off run
  of the ECO level limited to extraction, not on the files of release
  1.1's own release run, which were not kept.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
   * - *speed-screen*
     - ``make speed-screen``: release 1.1's routed database, rebuilt from
       commit a197e46 (release 1.2) in a clean clone, timed at the
       grade's periods on the slow parasitics of a sign-off run of its
       level (``signoff run signoff/eelpout_iqc_clip.toml --only
       parasitics``); the same table came out of the same database in an
       earlier build
   * - *speed-try0*
     - the grade's flow on release 1.1's RTL at the grade's periods, to
       GDS, and sign-off's timing checks on it (not kept)
   * - *speed-bench*
     - ``make speed-bench``: sign-off's lock, design, bench, coverage and
       mutants on the grade's RTL at 7.407 ns, the sources that commit
       b1d5b10 holds
   * - *speed-try1*
     - the grade's flow at commit d061800 to GDS, the own checks and a
       whole sign-off run (``--out build/signoff/speed-try1``)
   * - *release-1.3*
     - ``make signoff`` from a clean clone of the release commit 9cd14e2: all four
       levels; the grade's layout is identical to *speed-try1*'s by
       checksum of its final DEF
   * - *release-1.3-bars*
     - ``signoff run signoff/eelpout_iqc_135.toml --release`` in the same
       clone on the same layout
