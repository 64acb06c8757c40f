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
