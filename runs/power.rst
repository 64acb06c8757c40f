Power recovery eelpout_iqc_lp
=============================

Release 1.4 adds ``eelpout_iqc_lp``: release 1.1's function at 120 MHz
with at most 45.0 mW on the bench's workload at the typical corner,
against release 1.1's 50.05 mW (the Eelpout-IQC implementation plan,
Release 1.4). This record gives the breakdown that ranked the measures,
each measure with its estimate and its measured saving, the trial tree,
closure, the sign-off lines and what was not met or not checked.

Breakdown of release 1.1
------------------------

Sign-off's power and drop checks were run on release 1.1's final layout
(*power-1.1*: ``signoff run signoff/eelpout_iqc_clip.toml --only
power,ir``). The workload is the bench's sustained run, 544,278 ns or
65,316 core cycles, with every pin's activity from the final netlist.
The run gives 50.047 mW, release 1.1's figure. ``flow/power_breakdown.py``
reads the run's ``power/instances.tsv`` and activity with the final
netlist and prints the tables below. Logic cells carry no unit in their
names after flat synthesis, so each is counted with the unit of the
registers that it feeds.

.. list-table:: Groups (mW)
   :header-rows: 1

   * - clock
     - sequential
     - combinational
     - macro
     - leakage
     - total
   * - 9.94
     - 16.35
     - 11.31
     - 12.44
     - 0.01
     - 50.05

.. list-table:: Units (mW)
   :header-rows: 1

   * - unit
     - registers
     - logic
     - repair
     - macros
     - total
   * - ``u_corrector``
     - 6.05
     - 5.26
     - 1.07
     -
     - 12.39
   * - clock tree (2,277 cells)
     -
     -
     -
     -
     - 9.73
   * - FFT banks (2)
     - 0.44
     - 0.06
     - 0.18
     - 6.23
     - 6.92
   * - ``u_fft``
     - 1.70
     - 1.10
     - 0.21
     -
     - 3.01
   * - ``u_stats``
     - 2.09
     - 0.48
     - 0.25
     -
     - 2.82
   * - capture buffers (4)
     - 0.39
     - 0.10
     - 0.23
     - 2.02
     - 2.74
   * - ``u_input_stage``
     - 1.46
     - 0.68
     - 0.22
     -
     - 2.36
   * - ``u_tap_update``
     - 1.29
     - 0.35
     - 0.08
     -
     - 1.72
   * - ``u_output_stage``
     - 1.43
     - 0.05
     - 0.13
     -
     - 1.61
   * - accumulator banks (4)
     - 0.34
     - 0.07
     - 0.04
     - 4.19
     - 4.64
   * - ``u_analyzer_ctrl``
     - 0.49
     -
     -
     -
     - 0.50
   * - ``u_capture``
     - 0.44
     - 0.02
     - 0.01
     -
     - 0.47
   * - ``u_regs``
     - 0.27
     - 0.01
     - 0.06
     -
     - 0.34
   * - ``u_mbist``
     - 0.14
     -
     -
     -
     - 0.14
   * - port and top-level buffers
     -
     - 0.02
     - 0.61
     -
     - 0.63

Registers and clock gates. Of 6,031 registers, 3,647 sit behind one of
the 108 clock gates (the SRAM observation flops among them) and 2,384 on a free-running clock. A register that
holds its value on a running clock costs 5.17 uW at 120 MHz (its clock
pin alone), and a leaf clock buffer 3.06 uW. The free-running registers
that hold their value on most edges are:

.. list-table::
   :header-rows: 1

   * - unit
     - free-running
     - holding on 9 edges in 10
     - their power (mW)
     - what they are
   * - ``u_stats``
     - 391
     - 391
     - 2.09
     - products, squares, rounded values, pass control; busy 6.3% of cycles
   * - ``u_output_stage``
     - 250
     - 224
     - 1.18
     - eight queue entries of 26 bits; never written while ``out_ready`` stays high
   * - ``u_input_stage``
     - 246
     - 194
     - 0.98
     - four DC estimates of 48 bits, each loaded on one beat in four
   * - ``u_tap_update``
     - 116
     - 116
     - 0.58
     - the update's sequencer and counters
   * - ``u_analyzer_ctrl``
     - 98
     - 96
     - 0.48
     - snapshot and period counters, state
   * - ``u_fft``
     - 385
     - 62
     - 0.28
     - pass sequencer and address pipeline; the FFT runs 50% of cycles
   * - ``u_regs``
     - 104
     - 102
     - 0.27
     - configuration, command and read-data registers (60 MHz)
   * - ``u_capture``
     - 74
     - 50
     - 0.25
     - write data and address, sample counters; a take on 13.1% of cycles
   * - SRAM collars and read flags (10)
     - 90
     - 90
     - 0.48
     - seven BIST pipeline flops and two read flags each
   * - ``u_mbist``
     - 27
     - 27
     - 0.14
     - BIST sequencer

The gates of release 1.1 and their enable duty in the workload are
printed by the script. The corrector's history gates run at 0.249 (one
beat in four for each chain), the FFT's three gates at 0.502, the tap
update's at 0.0003 to 0.190, and the SRAM read-data gates at 0.016 (capture
buffers), 0.124 (accumulator port A) and 0.251 (FFT banks).

SRAM enables. Each macro clock pin is charged on every rise by the state
of its enables, with the memory enable low too: 0.302 pJ (256 words) or
0.323 pJ (512 words) with the read enable high, and 0.504 or 0.539 pJ
with the write enable high. Release 1.1 drives ``A_REN`` and ``B_REN`` as
the inverse of the write enable, and the collar holds both BIST read
enables high while BIST is idle. In the workload:

.. list-table::
   :header-rows: 1

   * - macros
     - port A enabled
     - port A writes
     - port B enabled
     - port B writes
     - idle rises charged (uW per macro)
   * - capture buffers
     - 0.049
     - 0.033
     - 0.016
     - 0.000
     - 143 (both BIST pins 73)
   * - FFT banks
     - 0.502
     - 0.251
     - 0.502
     - 0.251
     - 109 (BIST 73)
   * - accumulator banks
     - 0.124
     - 0.000
     - 0.063
     - 1.000
     - 182 (BIST 78); port B holds its write enable high while idle

The idle rises add up to 1.48 mW (an estimate: where a write enable's
duty is above its memory enable's, the excess is taken as idle). The
tap update's reads of port A of the accumulator banks, 12.4% of cycles,
are enabled, as are the statistics unit's writes.

Repair buffers and ties. Release 1.1 has 8,386 repair buffers: 5,893 from
setup repair (2.51 mW, most of them placed by the timing-driven global
placement), 1,449 for slew and capacitance (0.11 mW), 669 for fanout
(0.28 mW), 198 for hold (0.05 mW) and 177 at the ports (0.13 mW). It has
1,581 tie cells, 1,580 of them at SRAM pins (128 byte-mask and delay pins
a macro, each with its own cell), which cost leakage only.

Measures ranked
---------------

Each estimate rests on the figures above: a gated register saves 5.17 uW
for each edge that its gate stops, and the leaf buffers below a gate
3.06 uW each. The estimates were made before any RTL change.

.. list-table::
   :header-rows: 1

   * - rank
     - measure
     - estimate (mW)
     - basis
   * - 1
     - statistics unit: gate the 354 product and value registers with their stage's valid
     - 1.85
     - 354 registers held 93.7% of edges, 44 leaf buffers
   * - 2
     - SRAM read and write enables only with the memory enable, BIST enables only in BIST
     - 1.48
     - idle rises charged, table above
   * - 3
     - clock tree: leaf clusters filled towards the fanout limit of 8
     - 1.5
     - 1,715 leaf buffers at 3.5 sinks each, 5.25 mW; half as many leaves
   * - 4
     - output stage: one gate for each of the eight queue entries
     - 1.18
     - 208 registers never loaded in the workload, 26 leaf buffers
   * - 5
     - repair and sizing: placement's setup buffers taken out where not needed, downsizing to +0.22 ns
     - 1.0
     - 5,893 setup buffers at 2.51 mW
   * - 6
     - input stage: one gate for each chain's DC estimate
     - 0.81
     - 192 registers held on 3 beats in 4, 24 leaf buffers
   * - 7
     - analyzer control: gates on the snapshot, period and cycle counters
     - 0.41
     - about 80 registers loaded rarely
   * - 8
     - data gating of the statistics unit's multiplier operands
     - 0.40
     - the unit's 0.48 mW of logic, which the FFT's bank reads toggle while it is idle
   * - 9
     - capture: gates on the write data and address and on each chain's sample counter
     - 0.35
     - 32 registers at a take duty of 0.131, 36 counters at 0.033
   * - dropped
     - configuration register file
     - 0.27
     - 102 registers at 60 MHz, 0.27 mW in all
   * - dropped
     - BIST controller
     - 0.14
     - 27 registers, 0.14 mW in all
   * - not taken
     - SRAM collars
     - 0.48
     - seven BIST pipeline flops a collar, under the 8 a gate must drive
   * - not taken
     - tap update sequencer, FFT pass logic
     - not estimated
     - their free-running registers change in most cycles of a pass
   * - area only
     - tie cells shared among the pins of one macro
     - 0.00
     - 1,580 ties cost leakage only; shared, they save cell area

The nine measures add up to an estimated 8.98 mW, which would bring the
workload to about 41 mW.

Runs
----

Each run builds the level from its synthesis to GDS with ``make lp-gds``
and measures it with sign-off's power and drop checks in a folder of its
own; later runs add sign-off's timing and layout checks.

*lp-a*, release 1.1's flow settings with the SRAM enables changed, stopped
in the clock balance stage: ``fft_bank0``'s clock led the register mean
by 1.001 ns, 1 ps over the window, and the smallest pad overshot the
window's other side. The layout changed with the next settings, and the
lead window held in every later run.

*lp-b* added the wider leaf clusters: 1,234 leaf buffers for 5,945
``clk_core`` sinks against 1,690 in release 1.0. Sign-off's figure fell
to 41.74 mW, 7.71 mW of it in the macros, far more than the 1.48 mW
estimated. The breakdown of the macros' clock pins showed why: sign-off
weighs each enable state by the product of the pins' separate duties,
and with the read enable gated by the memory enable that product counts
an accumulator bank's port A as reading on 1.5% of cycles where it reads
on 12.4%. ``flow/sram_energy.py`` weighs the clock pins by their joint
states instead; by that weighing *lp-b* drew 49.49 mW and release 1.1
51.57 mW (sign-off's 50.05 mW). The level is held to the power goal on
both figures from here on.

*lp-c* added the RTL's clock gates and data gating, the downsizing at
global route and the ties shared at placement: 34.96 mW by sign-off,
42.72 mW by joint states. The ties were split again by the tree builder,
1,569 in the final layout, so *lp-d* shares them after the last repair
at global route: 211 remain, and the cell area fell by 9,900 um2.

*lp-d* failed two of sign-off's checks. The select pins of the SRAM clock
multiplexers saw 2.88 ns of slew (limit 2.507 ns): downsizing had
shrunk the buffers of ``test_mode``, which is constant in functional
mode and so showed slack to spare. Capture hold failed by 0.283 ns from
``s_axi_rready`` to ``u_regs.rvalid_q``: sign-off read release 1.0's port
groups from ``build/layout``, which put the port in group 3, where the
level's scan stage put it in group 1. The fixes: the sizing guard holds
the cones at every port too, repair rebuilds the test-mode trees after
the recovery with a 20% slew margin, and the level's configuration
points the test modes at its own layout (``LAYOUT_DIR``). *lp-e* and
*lp-f* took the guard and then the margin: the slew fell to 2.614 ns and
then passed.

*lp-f*'s own checks found 129 fold mismatches in the scan capture check:
the observation flops fold each port's write input, and the check probes
the macro's write enable pin, which *lp-c* to *lp-f* had gated by the
memory enable. The write enables went back to the ports' own, as the
plan asks only for the read enables; the idle write enable of each
accumulator bank's port B costs 0.24 mW by joint states.

*lp-g* passed every sign-off check it ran and every own check but the
shift-mode proof, which waits for the committed chain view. Its path
reports between the domains left 0.151 ns of hold from ``clk_cfg`` to
``clk_core`` at the fast corner (``u_regs.rdata_q[25]`` to a corrector
tap register), so a ``clk_cfg`` edge could come only 0.151 ns early,
against release 1.1's 0.155 ns. *lp-h* repairs hold between the two
clocks with 0.17 ns of uncertainty in place of the SDC's 0.05 ns
(``domain_hold_uncertainty``): 0.280 ns early and 0.238 ns late are now
allowed. *lp-h* is the level as released.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - sign-off power (mW)
     - by joint states (mW)
     - setup (ns)
     - hold (ns)
     - cell area (um2)
   * - *power-1.1*
     - release 1.1's final layout
     - 50.05
     - 51.57
     - +0.411
     - +0.022
     - 901,323
   * - *lp-b*
     - SRAM read and write enables, leaf diameter 100 um
     - 41.74
     - 49.49
     - not run
     - not run
     - 899,458 (global route)
   * - *lp-c*
     - clock gates, data gating, downsizing to +0.22 ns, ties at placement
     - 34.96
     - 42.72
     - not run
     - not run
     - 894,427 (global route)
   * - *lp-d*
     - ties after the last repair
     - 34.97
     - not run
     - +0.205
     - -0.283 (capture)
     - 882,580
   * - *lp-e*
     - sizing guard at ports, test modes on the level's groups
     - 34.98
     - not run
     - +0.241
     - +0.036
     - 883,800
   * - *lp-g*
     - test-mode slew margin, write enables the ports' own
     - 36.95
     - 43.53
     - +0.328
     - +0.037
     - 884,780
   * - *lp-h*
     - hold between the domains repaired with 0.17 ns
     - 37.00
     - 43.58
     - +0.217
     - +0.040
     - 886,990

Measured savings
----------------

Release 1.1 (*power-1.1*) against *lp-g*, by the units and groups of
the breakdown (*lp-h* differs from it by 0.05 mW). The SRAM row gives the macros' clock pins weighed by
joint states; sign-off's macro group fell from 12.44 to 5.53 mW, which
its weighing of the states overstates.

.. list-table::
   :header-rows: 1

   * - measure
     - estimate (mW)
     - measured (mW)
     - where it shows
   * - statistics unit clock gates
     - 1.85
     - 1.75
     - registers of ``u_stats``, 2.09 to 0.34 mW
   * - SRAM read enables and BIST enables
     - 1.48
     - 1.24
     - macro clock pins by joint states, 12.98 to 11.75 mW
   * - clock tree (wider clusters, gated subtrees)
     - 1.5
     - 1.81
     - clock tree cells 2,277 to 1,764, 9.73 to 7.92 mW
   * - output stage entry gates
     - 1.18
     - 0.56
     - registers of ``u_output_stage``, 1.43 to 0.87 mW
   * - repair and sizing
     - 1.0
     - 0.74
     - repair buffers 8,386 (3.08 mW) to 8,672 (2.34 mW)
   * - input stage DC estimate gates
     - 0.81
     - 0.19
     - registers of ``u_input_stage``, 1.46 to 1.27 mW
   * - analyzer control counter gates
     - 0.41
     - 0.31
     - ``u_analyzer_ctrl``, 0.50 to 0.18 mW
   * - statistics operand gating
     - 0.40
     - 0.43
     - logic of ``u_stats``, 0.48 to 0.05 mW
   * - capture gates
     - 0.35
     - 0.27
     - ``u_capture``, 0.47 to 0.20 mW

The output stage and the input stage saved half and a quarter of their
estimates. A gated register with a stopped clock still draws power from
its data input, which keeps toggling: the queue entries take the
corrector's output and the DC estimates their next value on every
cycle. The estimate counted the clock pin alone.

Other figures against release 1.1: leakage 0.0138 mW (0.0139), clock
power 8.17 mW (9.94), 129 clock gates (108), 1,293 leaf buffers (1,715),
setup repair buffers 5,372 (5,893) and hold buffers 821 (198), 211 tie
cells (1,581), static drop 3.24 mV, 0.27% (3.46 mV).

Trial tree
----------

``make lp-trial_cts`` on *lp-h*'s placement, with the cfg tree padded as
the balance stage pads it: ``clk_core`` 2.093 ns latest (mean 2.023 ns)
and ``clk_cfg`` 2.087 ns against the 3.0 ns limit, the cfg mean 0.048 ns
behind the core mean (at most 0.1 ns), and the latest output registers
0.021 ns (``clk_core``) and 0.016 ns (``clk_cfg``) behind their clock's
mean. The tree as built (``make lp-clock-report``, extracted routes)
keeps the SRAM leads at 0.914 to 0.962 ns, all ten in the window.

Each new gate sits above a subtree of its own, 0.5 to 0.9 ns ahead of
its registers' mean arrival. ``make lp-gates-tree`` (tree stage,
placement estimates) and ``make lp-gates-final`` (sign-off's parasitics)
time every enable:

.. list-table::
   :header-rows: 1

   * - gates (129, 21 new)
     - worst enable setup, slow (ns)
     - worst enable hold, fast (ns)
   * - tree stage, func
     - +1.015
     - +0.315
   * - final, func
     - +1.280 (``u_analyzer_ctrl.u_cg_cycles``)
     - +0.298
   * - final, shift and capture
     - +6.935
     - +0.231

The 20 gates without an enable check are the SRAM observation gates,
whose enable is ``test_mode``, constant in every mode.

Closure
-------

Setup at global route, by the flow's timing, was +0.451 ns after repair
in *lp-c* and +0.233 ns after the recovery in *lp-h*, which stops near
+0.22 ns; antenna repair left +0.216 ns. Sign-off read +0.217 ns on its
parasitics, so the two agreed within 0.01 ns here, against the 0.12 ns
measured on release 1.0. The worst path is ``rst_core_n`` into its
synchronizer, a port path whose cells the guard held. No ECO beyond the
flow's SRAM lead stage was needed: the route ended with no marker, and
the lead stage trimmed three SRAM branches.

Sign-off
--------

Whole run on *lp-h*'s layout (*lp-try*, before the level's views and
records were committed): 31 checks passed, the record check failed for
want of rows, ``frozen`` and ``levels`` do not apply. The release run
*release-1.4* (``make signoff`` at f14a2f6 from a clean clone, with
``--record``) rebuilt the same final DEF by checksum, passed the same 31
checks and wrote the level's rows; *release-1.4-bars* (``--release``)
passed the record check against them. Its lines:

::

    PASS  slack        57 of 57 items passed
    PASS  goals        8 of 8 items passed
          power_mw 37 (at most 45); setup_slack_ns 0.21676 (at least 0.1);
          cell_area_um2 8.8699e+05 (at most 9.0132e+05)
    PASS  mutants      2 of 2 items passed (93.3%, control 90.0%)
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    figures: power_mw=37.000 setup_slack_ns=0.21676 hold_slack_ns=0.039903
             cell_area_um2=886986 clock_slew_ps=55.454 port_skew_ns=0.18663

``make lp-sram-energy`` on that run: 43.579 mW with the macros' clock
pins weighed by joint states, PASS against 45.0 mW; its case, release
1.1's run weighed the same way, 51.570 mW, FAIL as it must. ``make
lp-gate-duty``: all 21 new gates at or under their estimates; its case
(the statistics value gate held high, duty 1.0 against 0.063) fails.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (*release-1.1*, *power-1.1*)
     - power recovery (*lp-h*)
   * - workload power, sign-off (goal 45.0 mW)
     - 50.05 mW
     - 37.00 mW
   * - workload power, SRAM clock pins by joint states
     - 51.57 mW
     - 43.58 mW
   * - shift power (own check)
     - 31.74 mW
     - 29.55 mW
   * - static drop, full load / shift
     - 0.29% / 0.26%
     - 0.27% / 0.24%
   * - setup, func, slow (goal +0.10 ns)
     - +0.411 ns
     - +0.217 ns
   * - hold, worst (fast)
     - +0.022 ns
     - +0.040 ns
   * - ``clk_cfg`` port edge, early / late
     - 0.155 / 0.104 ns
     - 0.280 / 0.238 ns
   * - cell area (goal 901,323 um2)
     - 901,323 um2
     - 886,986 um2
   * - clock cells, leaf buffers
     - 2,277, 1,715
     - 1,764, 1,293
   * - repair buffers (hold)
     - 8,386 (198)
     - 8,794 (910)
   * - tie cells
     - 1,581
     - 211
   * - leakage
     - 0.0139 mW
     - 0.0139 mW
   * - chains
     - 752 to 758 flops
     - 753 to 754 flops

Shift power fell where the plan expected a small rise: the gates are
open in shift and add their own power, but the tree has 513 fewer cells,
the SRAM read enables are low in shift, and the downsized logic switches
less (own shift check: clock 4.53 against 4.99 mW in release 1.0, SRAM
1.92 against 2.50, combinational 10.94 against 11.50). Hold buffers
rose from 198 to 910 (0.96% of cell area), since downsizing made short
paths faster.

What failed or was not checked
------------------------------

* Sign-off's power figure undercounts the SRAM accesses of this level;
  the joint-state figure is our own weighing of the Liberty's clock pin
  energies and leaves the macros' other pins as sign-off weighs them.
* The output queue and DC estimate gates saved less than estimated,
  since a stopped register still draws power from a toggling data input.
* The SRAM collars' seven flops, the tap update's sequencer and the FFT's
  pass logic stay on the free clock.
* Glitch power is not counted (sign-off's activity has no cell delays).
* The kit's extra DRC rules were not run, as at every level.
