Eelpout-IQC verification plan
=============================

The top-level testbench, ``eelpout_iqc_tb``, drives the block through its
ports alone, with the block standing once as ``dut`` at its default
parameters. It was written from the Eelpout-IQC specification and the
Eelpout-IQC interface, without reference to the units' RTL. It holds a
bit-exact reference of DC removal and the widely-linear corrector, checks
every output beat and every handshake, and judges the adaptive loop
against the bounds of the reference model (Eelpout-IQC reference model,
Vector files). One source file holds the bench and one package holds the
register map, the reference arithmetic and the reader of the vector
files.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/eelpout_iqc_tb.sv``
     - top module: clocks, resets, stream source and sink, AXI4-Lite
       master, edge monitors, reference, analyzer polling and the runs
   * - ``tb/eelpout_iqc_tb_pkg.sv``
     - register addresses, DC removal and corrector arithmetic, hex
       reader, BIST run length and the memory of each ``MBIST_STATUS`` bit
   * - ``tb/eelpout_iqc_tb.f``
     - file list: kit cell models with their primitives, kit SRAM models
       (``FUNCTIONAL``), RTL, bench

Testbench
---------

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk_core`` has the period given by ``+period_ns`` (8.333 ns unless set),
split into whole picoseconds. ``clk_cfg`` is made in the same statement
that raises ``clk_core``. It toggles on every ``clk_core`` rise, so its
rising edges fall on every second core edge and both domains sample the
same values on a common edge. The ``test`` run also drives ``scan_clk0``
to ``scan_clk3`` at 25 ns, rising at 0, 6.25, 12.5 and 18.75 ns.

Every bench input changes at a falling ``clk_core`` edge. Reset ports are
held low for a whole number of their own clock's cycles, the minimum being
4. The bench keeps a model of each domain's two-stage synchronizer
(Eelpout-IQC specification, Resets), so it knows on which edge each domain
enters and leaves reset. Outputs are judged only after the first
synchronized reset, so a random start state is allowed.

Stream source and sink
~~~~~~~~~~~~~~~~~~~~~~

The source presents a beat and holds it until it is accepted. It can send
random samples with runs of one tag, idle gaps and per-chain offsets, the
1,024 samples of a model case round-robin over the enabled chains (sample
index advancing once per chain turn and wrapping at 256), or a scripted
list of beats. The sink holds ``out_ready`` high, drops it at random, or
drops it for a requested number of cycles.

Register access
~~~~~~~~~~~~~~~

The AXI4-Lite master has one transfer open at a time. It raises the
request in mid-cycle, with random ``prot`` values, and expects the
handshake on the second ``clk_cfg`` edge, as the interface gives it
(Eelpout-IQC interface, AXI4-Lite port). Once a request is accepted the
master drives new random address, data and strobe values, so a response
that follows the bus instead of holding is seen. Responses may be held
back by a late ``bready`` or ``rready``. A transfer that a configuration reset cuts
off is abandoned.

Reference and tap commits
~~~~~~~~~~~~~~~~~~~~~~~~~

At every accepted beat the reference applies DC removal with the
``DC_SHIFT`` and ``DC_BYPASS`` values that the bench last wrote, and
stores the chain's history of DC-removed samples. The output is computed
when the beat leaves, from the active taps. The bench learns the active
taps only by reading ``TAP(c, k)``, after each ``CTRL.COMMIT`` it writes
and after each averaging period. Each readback that differs from the last
becomes the next commit.

A beat must match the current commit's taps or the next one's. The first
beat that matches only the next set moves every chain to it, because a
commit changes all chains on one edge, and from then on an old-only match
is an error. A beat that matches neither is held while a readback may
still come, and at the end of a run every beat must have matched. DC
settings are changed only with the source paused, so the bench knows the
first beat that sees them.

Analyzer polling
~~~~~~~~~~~~~~~~

Where the analyzer runs, the bench reads ``COUNT`` every eight ``clk_cfg``
cycles. At a new snapshot it reads ``SNAP_CYCLES``. At a new period it
reads every tap twice, 16 ``clk_cfg`` cycles apart, and requires them
equal, then reads the sixteen ``IRR(c, s)`` registers and checks their
sign extension. ``COUNT`` must advance by one period at a time.

Loop bounds
~~~~~~~~~~~

The loop runs load ``tests/cases/NAME.stim.hex``, ``NAME.irr_min.hex``,
``NAME.taps_min.hex`` and ``NAME.taps_max.hex``. A file that cannot be
opened, a line that is not a hex word, or a word count that does not fit
fails the run. After period p every ``IRR(c, s)`` must reach its lower
bound and every ``TAP(c, k)`` component must lie within its bounds. The
files hold four tap lines a chain, and the line of a tap that the design
lacks bounds it to 0, which is what the bench logs for it, so a design of
another size than the files' fails. A design of 5 taps fails at once. The
case
settings are those of Eelpout-IQC reference model, Test signal:

.. list-table::
   :header-rows: 1

   * - run
     - case
     - chains streamed and enabled
     - ``STEP``
     - ``AVG_LEN``
     - periods checked
   * - ``workload``
     - ``mismatch``
     - 0 to 3
     - 1
     - 0
     - 8
   * - ``stepmax``
     - ``stepmax``
     - 0 to 3
     - 0
     - 0
     - 10
   * - ``fullscale``
     - ``fullscale``
     - 0
     - 2
     - 8
     - 1

In ``workload`` and ``stepmax`` the image of the active taps must also
rise every period. The bench takes the DFT of each chain's case period
with its mean removed, finds the tones as the bins within 18 dB of the
strongest (every case's mirrors lie 27 dB or more below its tones),
applies the taps logged after each period in floating point, and forms
the ratio of tone power to mirror power. This is the model's own measure
of the image (Eelpout-IQC reference model, Step stability), where it rose
in every period step of every ``stepmax`` schedule, and never fell below
60 dB on ``mismatch`` at S = 1. The IRR codes themselves are not held to rise,
because the model's codes fall between periods on capture noise. They are
held only to their bounds.

Verdict
~~~~~~~

Every failed check prints ``ERROR`` with the simulation time, what was
expected and what was seen. The first error ends the run with ``BENCH
FAIL`` and its reason (``+max_errors=N`` lets a diagnosis run go on). A
run that passes prints its figures and then ``BENCH PASS`` as its last
line. Each run has a watchdog in core cycles, which fails it, and every
wait in the bench has its own limit. ``+watchdog=N`` overrides the
watchdog.

Class code in Verilator must not write the block's inputs, because the
combinational logic behind them is then not re-evaluated (seen on the
register decode). The bench therefore posts every port change to one
process of the module, and the AXI transfers run in another.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - source
   * - after each edge, ``in_ready`` is high exactly when at most 8 beats
       are in flight and the core is out of reset and was out of reset
       before the edge
     - specification, Flow control and Resets
   * - at most 9 beats in flight
     - specification, Flow control
   * - a beat with ``out_ready`` high from its acceptance edge to its exit
       leaves exactly 8 edges after acceptance
     - specification, Latency
   * - beats leave in acceptance order with their tags, none lost or
       added, each bit exact
     - specification, Stream and chains, DC removal, Widely-linear
       corrector
   * - ``out_valid`` and the output data hold until taken
     - interface, Streams
   * - ``out_valid`` is low while the core is in reset
     - specification, Resets
   * - stream outputs change only on a ``clk_core`` rise, and the AXI
       ready and valid outputs only on a ``clk_cfg`` rise
     - interface, Streams and AXI4-Lite port
   * - ``awready`` and ``wready`` equal, each ready high one cycle, only
       after a request seen on the edge before; responses within two
       cycles of the handshake and held until taken; no response without
       a transfer
     - interface, AXI4-Lite port
   * - every AXI ready low while the configuration domain is in reset
     - interface, AXI4-Lite port
   * - a commit switches the taps of all chains on one edge
     - interface, Requests that meet

Runs
----

Each run is one ``+test=NAME`` entry. Sign-off adds ``+period_ns=8.333``.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checks beyond every run's
     - covers
   * - ``workload``
     - ``mismatch`` case on all four chains at one beat per cycle,
       analyzer and update running, ``out_ready`` high
     - bounds after each of 8 periods; the image of the taps rises every
       period; prints ``latency_cycles``,
       ``input_stall_cycles`` (cycles with ``in_valid`` high and
       ``in_ready`` low) and ``snapshot_cycles`` (largest
       ``SNAP_CYCLES``, which must not pass 9,600)
     - R11, R12, S1; the power workload
   * - ``stalls``
     - random beats at full rate with random taps; ``out_ready`` low for
       1, 2, 3, 7 and 20 cycles, then 40 one-cycle stalls every 16 cycles
     - each stall of m cycles refuses exactly m beats
     - R3, R12, S6
   * - ``bursts``
     - runs of one tag of up to 40 beats and of 200, idle gaps, DC
       offsets; ``DC_SHIFT`` 0, 1, 4, 15 and 8; ``DC_BYPASS``; two tap
       sets written while frozen and committed mid-stream; DC removal
       pushed into saturation; extreme taps on full-scale samples
     - active taps unchanged by tap writes until ``CTRL.COMMIT``
     - specification, DC removal and Widely-linear corrector
   * - ``stepmax``
     - ``stepmax`` case, largest step, one snapshot per period
     - bounds after each of 10 periods; the image of the taps rises every
       period
     - R1
   * - ``fullscale``
     - ``fullscale`` case, chain 0 only, 256 snapshots in one period
     - bounds after the period
     - R2
   * - ``bist_mid``
     - random stream, committed taps, analyzer running; ``mbist_start``
       40 cycles before the end of the second snapshot's last statistics
       pass, placed from the first snapshot's ``SNAP_CYCLES``
     - ``STATUS`` shows the analyzer busy and no BIST while the pass runs;
       BIST passes; ``mbist_done`` rises 10,247 cycles after the end of
       the pass, which the bench places ``SNAP_CYCLES`` after a capture
       end found to within one ``STATUS`` read; the snapshot counts as
       complete; taps kept; the analyzer starts again
     - R4; specification, Memory BIST
   * - ``bist``
     - BIST with ``in_valid`` low from reset; a second request during a
       run; ``MBIST_CTRL.INJECT`` followed by other register writes; a
       core reset; a request with the stream stopped during a capture
     - done and fail low from the start edge and held after the run;
       ``mbist_done`` rises exactly 10,247 cycles after the start edge,
       and 10,249 after a request during a capture; the second request
       changes neither the length nor the result; after every run all ten
       ``MBIST_STATUS`` bits, ``mbist_fail`` and ``STATUS[4:2]`` are
       compared, so the injected failure must show on bit 0 alone; a core
       reset clears them; the abandoned capture is discarded, so the next
       one takes 1,024 new beats
     - R4, S3; specification, Memory BIST; interface, Requests that meet
   * - ``axi``
     - every register; unmapped addresses (including taps k of T or
       more); address bits 1:0; byte strobes; every configuration
       register written in turn; a read and a write of ``STEP`` on one
       edge; held ``bready`` and ``rready``; tap write rules; then the
       analyzer on a random stream with ``AVG_LEN``, ``STEP``,
       ``FREEZE``, ``CHAIN_EN`` and ``DC_SHIFT`` changed during
       snapshots, ``CTRL.ENABLE`` cleared during a capture and halfway
       through a tap update, every chain switched off during a capture of
       an unfrozen period; last a bypassed DC input alone, then one
       mismatched tone on chains 0 and 1 from equal taps, chain 0 with a
       large DC offset added
     - reset values and access types; DECERR reading 0; SLVERR for
       read-only writes, for tap writes while not frozen and with a
       strobe low; a write leaves the other registers; the colliding
       read returns the old value; ``CTRL.COMMIT`` while not frozen has
       no effect; ``AVG_LEN`` and a chain switched on act at the next
       period; ``FREEZE`` acts on the current one; a masked chain leaves
       at once, ends the capture waiting for it and keeps its IRR; with
       every chain switched off ``STATUS[11:8]`` and ``STATUS[0]`` read 0
       at once, and 6,000 cycles later every IRR and active tap is
       unchanged and no beat has used other taps; clearing ``ENABLE``
       stops a capture within 200 cycles and an
       update within the rest of its pass, ends ``COUNT`` and commits
       nothing; a DC input moves no tap and reads IRR 0, and DC added to
       the tone leaves chain 0's taps within 4 LSB of chain 1's, because
       pair 0 stays out of the update
     - R10, R12, S2; interface, AXI4-Lite port, Requests that meet,
       Registers
   * - ``resets``
     - random stream with random stalls and committed taps; each reset
       alone at its minimum length mid-traffic with reads running; both
       together; the core held in reset for 150 cycles; a core reset
       300 cycles into the first FFT pass of a snapshot, with the analyzer
       enabled and all four chains in turn at full rate; a reset of each
       domain at each of 32 core cycles of a tap-write command crossing
     - an AXI access and an input beat in the first cycle after each
       reset ends; core reset clears taps, shadow taps, counters, IRR and
       the stream, and keeps the configuration; configuration reset
       restores the configuration registers, stops the analyzer and keeps
       the taps and the stream; core-owned registers answer SLVERR and
       read 0 in core reset; after the reset in an FFT pass the next two
       snapshots end within the budget with the ``SNAP_CYCLES`` of an
       undisturbed one and ``COUNT`` reads 1 and 2; the crossing command
       acts once or not at all
     - R6; specification, Resets and Snapshot sequence
   * - ``test``
     - a short stream, then ``test_mode`` and ``scan_en`` toggled with
       the scan clocks running and the resets pulsed in test mode, then
       functional mode through a reset of both domains
     - reset values, tap load and a checked stream after the return
     - specification, Test modes

The crossing cases write ``TAP(1, 2)`` from A to B while ``TAP(0, 0)``
holds a third value, and read the taps before and after a commit. No
active tap may change before the commit, the untouched taps must keep
their values, and the written tap must read A or B (0 or B after a core
reset). A write answered more than 16 core cycles before the reset must
have acted, and after a core reset it must not act again.

Results
-------

We built the bench with Verilator 5.046 as sign-off does (``--timing``,
``--x-initial unique``, ``-O1``) and ran each entry with
``+period_ns=8.333`` on the RTL and bench of commit ``40cdd9c``
(``CONJ_TAPS`` = 3). All ten runs together took 5.8 s of Verilator CPU
time on the shared machine. We also ran every run in the team's
four-state simulator, from its X start and from two random start states
of the block (seeds 1 and 2). The simulator's commands belong with the
tool layer.

.. list-table::
   :header-rows: 1

   * - run
     - Verilator
     - CPU s
     - beats checked
     - four-state
     - random start 1
     - random start 2
   * - ``workload``
     - pass
     - 0.51
     - 65,063
     - pass
     - fail (working taps)
     - pass
   * - ``stalls``
     - pass
     - 0.01
     - 880
     - pass
     - pass
     - pass
   * - ``bursts``
     - pass
     - 0.11
     - 6,416
     - pass
     - pass
     - pass
   * - ``stepmax``
     - pass
     - 0.64
     - 81,227
     - pass
     - fail (working taps)
     - pass
   * - ``fullscale``
     - pass
     - 2.84
     - 374,477
     - pass
     - fail (IRR reset)
     - pass
   * - ``bist_mid``
     - pass
     - 0.24
     - 28,449
     - pass
     - pass
     - pass
   * - ``bist``
     - pass
     - 0.55
     - 6,289
     - pass
     - pass
     - pass
   * - ``axi``
     - pass
     - 0.64
     - 66,608
     - pass
     - fail (IRR reset)
     - pass
   * - ``resets``
     - pass
     - 0.19
     - 2,782
     - pass
     - pass
     - pass
   * - ``test``
     - pass
     - 0.02
     - 1,100
     - pass
     - pass
     - pass

The table is from the bench of ``40cdd9c``. The bench of ``12b6749``, with
the exact BIST length, all ten ``MBIST_STATUS`` bits and the chain-off
case, passed every run in sign-off's bench check of run *signoff-6* (18
of 18 items) and in the four-state simulator from X. Its runs were not
timed one by one, nor run from random starts in full.

The figures below are from these Verilator runs.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
     - specification
   * - ``latency_cycles``
     - 8 in every run
     - all
     - 8 (Latency)
   * - ``input_stall_cycles``
     - 0
     - ``workload``
     - 0 (Flow control)
   * - ``snapshot_cycles``
     - 4,800
     - ``workload``
     - at most 9,600 (Snapshot sequence)

The loop runs stayed within every bound: ``workload`` for its 8 periods
(8 commits followed), ``stepmax`` for its 10, and ``fullscale`` after its
256 snapshots. The image of the taps rose in every period, on
``workload`` from 27.0 to 33.1 dB (chain 0) and 27.4 to 38.4 dB (chain 1),
and on ``stepmax`` from 27.3 to 35.9 dB (chain 0).

Sign-off's own design, bench, coverage and mutant checks, run on a copy
of the configuration with an output folder of our own, passed on
commit ``c93c82e``, which differs only in the spacing of the one-cycle
stalls. The bench gave the three figures above in 3.7 s of
simulation, coverage reached 99.1% of RTL lines and 98.7% of branches,
and the mutant draw was caught 27 of 30 times, and 18 of 20 times in
control logic. Its lock, design, bench and mutant checks, run the same
way on the RTL of commit ``e9a9796`` with the bench of commit
``4c62cab``, passed: the bench took 4.5 s of simulation, and the draw was
caught 28 of 30 times, and 19 of 20 times in control logic, where
``resets`` caught the FFT read flag left without reset. Coverage was
not run then.

Memory BIST length and the chain mask
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench of commit ``e56759f`` times every BIST run from the edge that
samples ``mbist_start`` high to the edge on which ``mbist_done`` rises.
Sign-off's lock, design, bench, coverage and mutant checks passed on
commit ``47c9a1d`` (run *mutants-47c9a1d*, run record on the mutants),
with ``-j 4``. The bench then took 5.2 s of simulation, against 4.5 s
before. We also ran all ten runs in the four-state simulator from its X
start, and ``bist``, ``bist_mid`` and ``axi`` from random start states
1 and 2. All passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
     - specification
   * - BIST, analyzer idle
     - 10,247 cycles from the start edge
     - ``bist``
     - 10,247 (Memory BIST, Run length)
   * - BIST, request during a capture
     - 10,249 cycles
     - ``bist``
     - 10,249
   * - BIST, request 40 cycles before the end of a statistics pass
     - 10,275 cycles; ``mbist_done`` on edge 22,477, inside the bench's
       window of 22,472 to 22,487
     - ``bist_mid``
     - 10,247 after the end of the pass

The ten sign-off faults in ``tests/faults/`` each force one read-data bit
of one macro in a copy of the bench, on port A at 1 or on port B at 0 by
turns. Sign-off's faults check ran ``make bench-run BENCH_RUN=bist`` on
a clean copy, which passed, and on each faulty copy (run
*faults-47c9a1d*, 79 s). Each faulty run ended on its first BIST with
``mbist_fail`` 1, ``STATUS[4:2]`` 110 and ``MBIST_STATUS`` holding that
memory's bit alone, for example ``MBIST_STATUS 010 (fft_bank0)``. All ten
were caught.

Findings
--------

The specification gave step 4 of a BIST run as one waiting cycle after
``BIST_EN`` falls, and did not give the hand-over of the memories at
all. Derived from that text the run would take 10,244 cycles from the
hand-over. The RTL takes 10,245, because its collars compare the last
read two edges after the macro takes it, and it hands over on the second
edge after the start with the analyzer idle and on the fourth during a
capture. The RTL is frozen, so the specification now states these
timings (Memory BIST, Run length), and the bench checks them exactly.

The RTL passes every run. After the last fixes it also passes ``axi``,
``workload``, ``fullscale`` and ``resets`` from random start states
(Verilator with ``+verilator+rand+reset+2`` and seeds 3 and 5, on the
bench that sign-off builds), which gate-level sign-off will repeat on the
netlists.

Findings that the RTL has since met: ``STATUS[11:8]`` keeping a masked
chain, ``COUNT`` not counting a snapshot whose last statistics pass ran
to its end before BIST took over, BIST reported running while a
statistics pass still ran, and state that the core reset did not clear
from a random start (the corrector's history, the shadow taps, the
working taps and the image-rejection estimates, all behind clock gates
that now open during reset). The bench's check that clearing
``CTRL.ENABLE`` during an update leaves the shadow taps unchanged failed
too, and the specification then settled that chains already updated keep
their new shadow taps (Snapshot sequence). The check now holds the active
taps unchanged and the analyzer busy for no longer than the rest of the
update.

Checks seen to fail
-------------------

Each row is a fault put into a copy of the RTL of commit ``7307025``
(``113ed54`` for the two ``tap_update`` rows) in the build folder, or a
bad input to the bench, with the first line that the run printed. Every
fault was caught by the run named. The copies and the widened bounds are
not committed.

.. list-table::
   :header-rows: 1

   * - fault or bad input
     - run
     - first line
   * - ``output_stage``: ``in_ready`` while 9 or fewer beats are in
       flight
     - ``stalls``
     - in_ready is 1, expected 0 (9 beats in flight, core out of reset)
   * - top level: one more register between the corrector and the output
       stage
     - ``stalls``
     - latency 9 cycles with out_ready high, expected 8
   * - ``output_stage``: the head register ignores ``out_ready``
     - ``stalls``
     - output beat 1/AF7CB5 changed to 1/075C88 before it was taken
   * - ``input_stage``: ``DC_SHIFT`` 0 used as 0
     - ``bursts``
     - chain 2 beat ... left with 21F0DD, expected 1F00A1
   * - ``corrector``: rounding constant dropped
     - ``stalls``
     - chain 1 beat ... left with D071DC, expected D081DC
   * - ``regs``: ``bvalid`` held for one cycle only
     - ``axi``
     - write response changed before bready
   * - ``regs``: unmapped reads answered OKAY
     - ``axi``
     - read of 02C gave 00000000 OKAY, expected ... DECERR
   * - ``core_cmd``: no realignment after a core reset
     - ``resets``
     - core reset 22 cycles into a tap write: the write (OKAY) acted
       again after the reset
   * - ``core_cmd``: a toggle cleared by a configuration reset taken as
       a command
     - ``resets``
     - untouched tap after a reset 2 cycles into a tap write: read of 100
       gave 00000000
   * - ``reset_sync``: reset asserted one cycle early
     - ``resets``
     - in_ready is 0, expected 1 (8 beats in flight, core out of reset)
   * - top level: ``MBIST_CTRL.INJECT`` not connected
     - ``bist``
     - BIST with MBIST_CTRL.INJECT passed
   * - top level: BIST granted as soon as it is requested
     - ``bist_mid``
     - STATUS reads 00000F06 during the statistics pass, expected busy and
       no BIST
   * - top level: update step S + 1
     - ``workload``
     - TAP(0,0) Q after period 0 is 7, outside 9 to 33
   * - top level: active taps negated, with the bounds widened to the full
       range
     - ``stepmax``
     - the image of chain 0's taps fell from 27.333 to 22.751 dB after
       period 0
   * - ``tap_update``: the first pass starts at pair 0
     - ``axi``
     - TAP(0,0) is -900,400 with DC added, TAP(1,0) -1075,-65 without
   * - ``tap_update``: the gradient pass starts at pair 0
     - ``axi``
     - TAP(0,0) is -9082,-6195 with DC added, TAP(1,0) -1075,-65 without
   * - ``mismatch.taps_max.hex`` missing
     - ``workload``
     - ...mismatch.taps_max.hex cannot be opened
   * - a line ``00g1`` in ``mismatch.irr_min.hex``
     - ``workload``
     - ...mismatch.irr_min.hex: line 40 is not a hex word
   * - ``+watchdog=3000``
     - ``workload``
     - watchdog: run workload passed 3000 core cycles

The checks added with the exact BIST length and the chain mask were seen
to fail on these copies of the frozen RTL, or of the bench, of commit
``47c9a1d``, run with ``make bench-run``. The copies are not committed.

.. list-table::
   :header-rows: 1

   * - fault or bad input
     - run
     - first line
   * - ``mbist``: no drain cycle before the result
     - ``bist``
     - BIST with the analyzer idle: mbist_done rose 10246 cycles after the
       start edge, expected 10247
   * - ``analyzer_ctrl``: memories handed over one cycle after an
       abandoned capture
     - ``bist``
     - BIST after a request during a capture: mbist_done rose 10248
       cycles after the start edge, expected 10249
   * - ``capture`` and ``analyzer_ctrl``: a capture with no chains left
       keeps waiting
     - ``axi``
     - every chain switched off during a capture: read of 018 gave
       00000003 OKAY, expected 00000000 (mask 00000f01) OKAY
   * - ``analyzer_ctrl``: every chain leaving ends the period with an
       update of the chains it had
     - ``axi``
     - chain 0 beat accepted at core edge 60525 (in 0fde6b) left at edge
       60533 with 08d27f, expected 08e27e (taps of commit 4)
   * - bench: the hand-over after a pass expected 16 cycles late
     - ``bist_mid``
     - mbist_done rose on edge 22477, expected 10263 cycles after the
       statistics pass, between 22488 and 22503
   * - a stuck read-data bit in each of the ten SRAMs (sign-off faults)
     - ``bist``
     - BIST on fault-free memories: mbist_done 1, mbist_fail 1,
       STATUS[4:2] 110, MBIST_STATUS 010 (fft_bank0); expected 1, 0, 010,
       000 (none), with the memory's own bit in each case

Four sign-off mutants that had survived were caught after the bench
changed. The register isolation check failed on the mutant that clears
``MBIST_CTRL.INJECT`` on a write to another register (after a write of
00000006 to 004: read of 020 gave 00000000). The pair-0 check caught the
mutant that starts the update's first pass at pair 0, and new address
and data values after each accepted request caught a read response that
followed the bus. The FFT read flag left without reset, put into a copy
of the RTL of commit ``e9a9796``, fails ``resets`` of the bench of commit
``4c62cab`` with "snapshot 1 after a core reset in an FFT pass took 4696
cycles, an undisturbed one 4800"; the same run passes on the RTL, and on
it from random start states with seeds 3 and 5.

Checks on the laid-out design
-----------------------------

Beside sign-off, ``make own-checks`` runs these on the final layout. The
figures are from the layout of commit 709bd92 (run *route-3*). Those of
``equiv-final-capture``, ``reset-sim`` and ``scan-capture`` and their
bad cases are from runs on a copy of that layout's final netlist and
database, with the check scripts of commit 1ad6fac.
On the closing layout of commit e56d45c (run *route-5*), ``make
signoff`` (run *signoff-6*) ran all twelve own checks, with the capture
check at seeds 1 to 4, and every one passed, the bad cases failing as
required. The figures of that run are in the run records on the clock
trees and on sign-off.

.. list-table::
   :header-rows: 1

   * - check
     - what it does
     - result
     - seen to fail on
   * - ``clock-report``
     - insertion delay and spread of every clock, one mode a session, the
       SRAM leads, the cfg match and the hold cells' share of cell area,
       on extracted routes
     - all met (run record on the clock trees)
     - the first routed layout: ``fft_bank0`` lead 0.888 ns and
       ``scan_clk3`` at 3.392 ns
   * - ``equiv-final``
     - final netlist against the RTL in functional mode
     - equivalent (exit 0)
     - a netlist with one gate changed ends undecided, which fails (CI
       checks record)
   * - ``equiv-final-capture``
     - final netlist against the RTL in capture mode (``test_mode`` = 1,
       ``scan_en`` = 0); see below for the wrappers
     - equivalent (exit 0) in 7 s, on 3,431 compare points of the
       reference, 71 of them outputs and 3,096 SRAM pins
     - ``equiv-final-capture-case``: the select of
       ``clock_mux_core_group2`` tied low (first difference at
       ``fft_bank0`` pin ``A_BIST_CLK``), and the select of the cfg reset
       bypass tied low (first difference at ``s_axi_bresp[0]``); both
       not equivalent (exit 1), 34 s for the two; ``equiv-final`` passes
       on the first copy
   * - ``reset-sim``
     - four-state simulation of the final netlist from all registers
       unknown, in three runs (see below): both resets together, the
       core reset alone and the cfg reset alone, each at its minimum
       length; in every run the readies must be low while the domain is
       in reset and on the first edge after it, and all twelve control
       outputs known on every cycle after the first release, data
       outputs whenever their valid is high
     - all three pass in 11 s: *both* 12 control outputs known on 828
       core cycles, readies low on 35 samples; *core* 30 checks of the
       reset, 136 beats out in order and 17 lost in the resets, 10,707
       cycles; *cfg* 35 checks, 129 beats in order, 6 of them taken in
       the reset, 10,663 cycles
     - ``reset-sim-cases``: the reset pin of ``u_mbist.done_q``,
       ``u_output_stage.in_flight[0]`` or ``u_output_stage.ready_q`` tied
       high, each fails *both* with the output behind it; and three
       copies with one register on the other domain's reset net, which
       *both* passes: ``u_regs.step_q[0]`` on the core reset fails *core*
       and *cfg*, bit 0 of ``TAP(1, 2)`` on the cfg reset fails *cfg*,
       ``u_output_stage.head_valid`` on the cfg reset fails *core* (a beat
       leaves after the reset); 43 s for all
   * - ``scan-flush-final``
     - random data through all eight chains of the final netlist at
       40 MHz with the 6.25 ns stagger
     - 8 chains shift 1,570 cycles without loss
     - ``scan-flush-cases``: two chain heads crossed
   * - ``scan-capture``
     - for each of the seeds 1 to 4, 16 random patterns shifted into all
       eight chains of the final netlist at 40 MHz, captured once with
       the specification's aligned pulse and once with staggered pulses,
       with the idle periods around the capture; every flop must capture
       its D pin, no captured bit may be unknown, and all 160 SRAM
       observation flops must hold the fold of their macro's write
       enable, address, data and ungated enable; the target fails if any
       run fails or two seeds load the same patterns
     - all eight runs pass in 628 s, each with 2,560 fold checks and
       96,336 chain bits matching and 0 unknown; four distinct load
       signatures
     - ``scan-capture-case``: one observation flop's D tied, and one fold
       XOR input cut; each fails on exactly that flop
   * - ``ir-shift``
     - static drop in shift mode, every flop toggling at half the 40 MHz
       rate, fed only at the six TopMetal1 taps a net, typical corner
     - 31.68 mW, VDD 2.91 mV, VSS 3.07 mV, limit 24 mV (*release-1.0*);
       ``ir-shift-map`` draws both rails
     - ``ir-shift-case``: one VDD tap left (32.4 mV, fails), no VDD tap
       or a toggling SRAM enable (stops)
   * - ``views``
     - every hand-off view written and read back against the pin order:
       the abstract, both timing models (every clock's tree path, the
       scan ports' arcs against their group's clock, the leakage), both
       netlists with each corner's SPEF, each mode's SDC, and the scan
       chain description against the netlist's scan flops
     - all thirteen views present and consistent, 8 chains holding all
       6,021 scan flops (*release-1.0*)
     - ``views-case``: a chain description that lost one flop, and a
       timing model without its scan arcs and leakage; both fail. Earlier
       faulty copies made by hand (a pin removed, the slow model named
       fast, a truncated model) were not committed

Capture-mode equivalence
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL has no clock muxes. The scan stage moves every clock sink (flop,
clock gate and SRAM) below a mux of its group, which selects the group's
scan clock in test mode. The reference for capture mode is therefore the RTL
in a wrapper (``tb/capture/equiv_reference.v``) that drives both
``clk_core`` and ``clk_cfg`` from one capture clock, which is the
specification's aligned pulse. The netlist's wrapper
(``tb/capture/equiv_netlist.v``) drives all four scan clocks from that
clock and keeps ``clk_core`` and ``clk_cfg`` as clocks of their own, so
a sink left on a functional clock shows as a difference. The reset
bypass and the observation clock gates are in the RTL's wrappers and
compared as they stand. The scan outputs are left out on both sides, as
in functional mode.

Resets alone
~~~~~~~~~~~~

The bench keeps a model of each domain's two-stage synchronizer, so it
knows the edges on which each domain enters and leaves reset. Each alone
run starts with both resets from time 0, runs BIST to its end, commits
``TAP(1, 2)`` and ``TAP(3, 0)``, writes every configuration register away
from its reset value and enables the analyzer. A source then offers beats
on three cycles in four, with random tags, and every beat must leave once
and in order, except those inside the block when a core reset takes
hold. Each reset is held for exactly 4 rising edges of its own clock.

The core reset is given twice:

* A tap read and a tap write, raised with the reset, are accepted at a
  cfg edge inside it. Both answer SLVERR and the read gives 0.
* The beats inside the block are lost, and no beat leaves that was not
  taken after the reset.
* ``mbist_done`` and ``mbist_fail`` are low after it, every
  configuration register keeps its value, both taps read 0, and a commit
  after the reset leaves ``TAP(3, 0)`` at 0, so the shadow taps were
  cleared and the write in the reset had no effect.
* With a beat, a tap read and a tap write offered on the release of the
  second reset, ``in_ready`` is high in the cycle after the first edge
  after the domain leaves reset, and the read and write are accepted at
  the first cfg edge after it. Both answer OKAY, the read gives 0, and
  the write acts at the next commit.

The cfg reset is given once:

* A read and a write response held waiting when it starts are dropped in
  the reset.
* Beats are taken during the reset, and all of them leave in order.
* With a read and a write offered on the release, ``s_axi_arready``,
  ``s_axi_awready`` and ``s_axi_wready`` are high in the cycle after the
  first cfg edge after the domain leaves reset. Both answer OKAY, and the
  read gives ``STEP``'s reset value.
* Every configuration register reads its reset value, ``STATUS`` shows
  no capture and the analyzer idle where it showed a capture before the
  reset, ``mbist_done`` stays high, both taps keep their values, and a
  tap write and commit after the reset act.

Three more copies, made by hand and not committed, failed too:
``u_mbist.done_q`` on the cfg reset fails *core* and *cfg*,
``u_regs.read_ready`` on the core reset fails *core* and *cfg* and
passes *both*, and ``u_output_stage.ready_q`` on the cfg reset fails all
three runs.

The window in which the readies must be low now runs from the domain's
entry into reset to its first edge after the release, where it ended at
the release of the port before. This is why *both* counts 35 samples
where it counted 21.

Release 1.1 on the ECO layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-own-checks`` runs again, on the ECO layout in
``build/eco/layout``, the own checks that the clip-flag ECO can change.
Each is the release 1.0 target, run in a make of its own that points
``LAYOUT_DIR`` at the ECO layout, reads the patched RTL, its synthesis
and the patched benches under ``build/eco/src``, and has the synthesis
and layout stage rules off. A missing ECO file therefore fails its check
and is never rebuilt by the release 1.0 flow, and a make that points
``LAYOUT_DIR`` at the ECO layout with the rules on stops at once.

The bad cases of these checks (``equiv-final-capture-case``,
``reset-sim-cases``, ``scan-capture-case``, ``ir-shift-case`` and
``views-case``) ran on release 1.0 and are not repeated here. The checks
are the same code at both levels, and none of those cases depends on
what the ECO changes. Two cases are new at this level, because they
depend on the ECO's own cells: ``eco-reset-sim-case`` and
``eco-fanout-case``.

The reset bench of release 1.1 is ``eco/reset_sim.patch`` on a copy of
``tb/reset``. It expects ``ID`` version 2 and reads ``CLIP`` after both
resets, where it must be 0. Ahead of each reset alone it commits a tap
of one half on chain 0 as well, so that the random stream saturates and
sets flags, and it checks that the flags are set before the reset. The
core reset must clear them. Before the cfg reset, chain 0 loses that tap
again, so its flag can only be kept, and every flag set before the reset
must still be set after it.

The figures below are from ``make eco-own-checks`` in the release run
*release-1.1* (``make signoff`` from a clean clone of commit b41a8dc),
and from ``make eco-final-paths`` on the parasitics of its sign-off run.
A first run on the layout of commit 1b4c185 (*clip-own-1*, before the
delay cell on the clear toggle) passed as well, with the same figures
but for the hold between the domains below.

.. list-table::
   :header-rows: 1

   * - check
     - result in *release-1.1*
   * - ``eco-clock-report``
     - all met: ``clk_core`` 2.455 ns latest, ``clk_cfg`` 2.338,
       scan clocks 2.042 to 2.263; cfg mean 0.004 ns ahead of the core
       mean; SRAM leads 0.919 to 0.980 ns; 198 hold cells, 0.18% of cell
       area
   * - ``eco-equiv-final``, ``eco-equiv-final-capture``
     - equivalent to the patched RTL in functional and capture mode
       (exit 0)
   * - ``eco-reset-sim``
     - all three runs pass: *core* 32 checks of the reset, *cfg* 38;
       ``CLIP`` read 0x9 before each reset alone
   * - ``eco-reset-sim-case``
     - ``u_corrector.clip_flag_q[0]`` on the cfg reset net: *core* fails
       with ``CLIP`` 0x1 after the core reset, *cfg* with 0xA after the
       cfg reset against 0x9 before
   * - ``eco-scan-flush-final``
     - 8 chains shift 1,580 cycles without loss
   * - ``eco-scan-capture``
     - all eight runs pass, each with 96,496 chain bits and 160
       observation flops matching; four distinct load signatures
   * - ``eco-ir-shift``, ``eco-ir-shift-map``
     - 31.74 mW, VDD 2.94 mV, VSS 3.08 mV, limit 24 mV; map in
       ``runs/ir_shift_map_clip.png``
   * - ``eco-views``
     - every view written and read back, 8 chains holding all 6,031
       scan flops, 752 to 758 cells a chain
   * - ``eco-fanout``
     - 166 touched nets, 8 of them clock nets, largest fanout 8 against
       a limit of 8 on every net (the kit's Liberty default; the limits
       set no ``max_fanout``)
   * - ``eco-fanout-case``
     - a copy of the database in which ``_000001_`` has 9 sinks fails on
       that net alone, and a list naming a net that the database lacks
       stops the report before it writes

The path reports of ``make final-paths`` now also give the worst setup
and hold slack between registers of ``clk_core`` and ``clk_cfg``, each
way (``reports/paths_core_cfg.rpt``). The release 1.0 figures are from
its layout in the same release run (*release-1.1-block*).

.. list-table::
   :header-rows: 1

   * - launch to capture
     - corner
     - setup, 1.0 (ns)
     - hold, 1.0 (ns)
     - setup, 1.1 (ns)
     - hold, 1.1 (ns)
   * - ``clk_core`` to ``clk_cfg``
     - slow
     - 3.646
     - 0.322
     - 3.350
     - 0.312
   * - ``clk_cfg`` to ``clk_core``
     - slow
     - 0.775
     - 0.516
     - 0.750
     - 0.515
   * - ``clk_core`` to ``clk_cfg``
     - fast
     - 6.244
     - 0.105
     - 6.050
     - 0.104
   * - ``clk_cfg`` to ``clk_core``
     - fast
     - 5.182
     - 0.155
     - 5.173
     - 0.155

In *clip-own-1* the worst hold from ``clk_cfg`` to ``clk_core`` at both
corners was the clear command's own link, ``u_regs.clear_toggle_q`` to
``u_core_cmd.clear_seen``, with 0.053 ns at the fast corner and 0.291 ns
at the slow one. A delay cell on that link (commit 7ccd554) brought the
figures back to those of release 1.0.

Release 1.2 on the derivative's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compact-own-checks`` runs every own check of the block, its bad
cases included, on the compact derivative's layout in
``build/compact/layout``, in a make of its own that points
``LAYOUT_DIR`` at that layout, reads the patched RTL, its synthesis in
``build/compact/synth`` and the patched benches, and has the stage rules
off. Unlike the ECO level's checks, the bad cases run again here,
because the layout is a new one: its tree, its chains and its grid are
the derivative's own. A make that points ``LAYOUT_DIR`` at the
derivative's layout without its settings file and with the stage rules
on stops at once.

Two checks needed a change to run on the derivative's netlist, which
synthesis made from the patched RTL:

* The capture check's chain dump took every macro enable to come from a
  two-input gate on ``test_mode``. Synthesis merged the test-mode gate of
  the four accumulators' port A enables with the logic ahead of it into
  one three-input gate (``sg13g2_o21ai_1``). The dump now accepts a gate
  of up to four inputs on ``test_mode`` where test mode holds the output
  low for every value of the other inputs, and probes the functional
  enable as the gate's function with ``test_mode`` off. The capture
  check's two bad cases ran on this netlist and failed as they must.
* The chain description's bad case expected chain 0 of release 1.0 (752
  flops) to list 751. It now expects the length it reads less one.

The figures below are from ``make compact-own-checks`` on the layout of
commit d9a2981 (run *compact-own-3*) and from ``make
compact-final-paths`` on the parasitics of *compact-try3*; the release
run *release-1.2* repeated them on the same layout.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``compact-clock-report``
     - all met: ``clk_core`` 2.337 ns mean and 2.419 latest, ``clk_cfg``
       2.392 and 2.405, cfg mean 0.055 ns behind the core mean; scan
       clocks 2.056 to 2.175 ns latest; SRAM leads 0.927 to 0.979 ns;
       621 hold cells, 0.68% of cell area
   * - ``compact-equiv-final``, ``compact-equiv-final-capture``
     - equivalent to the patched RTL in functional and capture mode
   * - ``compact-equiv-final-capture-case``
     - both cases not equivalent (``clock_mux``: a difference at
       ``cap_buf2.u_macro.A_BIST_CLK``; ``reset_bypass``: at
       ``s_axi_awready``)
   * - ``compact-reset-sim``, ``compact-reset-sim-cases``
     - all three runs pass (*core* 32 checks of the reset, *cfg* 38);
       all seven cases fail as they must
   * - ``compact-scan-flush-final``
     - 8 chains shift 1,572 cycles without loss
   * - ``compact-scan-capture``, ``compact-scan-capture-case``
     - all eight runs pass, four distinct load signatures; both cases
       fail on their own observation flop
   * - ``compact-ir-shift``, ``compact-ir-shift-case``,
       ``compact-ir-shift-map``
     - 31.13 mW, VDD 3.11 mV, VSS 2.42 mV against 24 mV; the three cases
       fail as they must (one tap: 36.75 mV); map in
       ``runs/ir_shift_map_compact.png``
   * - ``compact-views``, ``compact-views-case``
     - every view written and read back, 8 chains holding all 6,031
       scan flops, 753 to 754 cells a chain; both cases fail
   * - ``compact-final-paths``
     - hold between scan groups at least 6.41 ns between groups and
       0.093 ns inside a group (fast corner); between ``clk_core`` and
       ``clk_cfg`` (setup/hold, ns): core to cfg 3.952/0.394 slow and
       6.304/0.122 fast, cfg to core 0.869/0.426 slow and 5.218/0.139
       fast

The floorplan and scan check runs on the derivative's placed layout
with its own targets (``make compact-check-floorplan``, in CI), and its
bad case checks that layout against the block's outline and settings
(``make compact-check-floorplan-case``, in CI): five checks fail, the
die (2,250 x 1,500 against 2,500 x 1,667 um), utilization (64.4% against
53%), the macro orientations and rows (the block's rows have
``cap_buf2`` in row N, R0, and ``fft_bank0`` and ``fft_bank1`` in row M1,
MX) and the pin
sides (the clock pins outside the middle tenth of the south edge).

Release 1.3 on the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench is locked for the speed grade: ``tb/``, ``eco/bench.patch``,
``eco/reset_sim.patch`` and ``tests/cases/`` are those of release 1.1,
and the grade is judged by the same runs at ``+period_ns=7.407``
(``make speed-bench``, sign-off's bench, coverage and mutants on the
grade's copy of the sources). The grade changes two modules, so two new
benches in ``speed/tb/`` compare each with release 1.1's module, every
output on every cycle, on random stimulus with resets and requests on
the same edges (``make speed-compare``):

* ``corrector_compare_tb``: 200,000 cycles, 110,876 beats, 16,794 shadow
  writes, 2,686 commits, 28 resets, about 1,400 clips and as many clears
  a chain.
* ``regs_compare_tb``: 100,000 cfg cycles with both clocks at the
  grade's periods, reads and writes with OKAY, SLVERR and DECERR
  answers, tap writes with strobes low, commits, clip clears, 160 cfg
  resets (155 in the middle of a request), 75 core resets and 814
  accesses on the same edge. The manager holds ``ARADDR`` while
  ``ARVALID`` is high, as AXI4-Lite requires, and the grade's register
  file relies on that rule.

Each bench was seen to fail: ``make speed-compare-cases`` builds five
copies of the grade's modules with one line changed (a product bit, a
clear that wins over a set, the read address taken one edge late, a
write taken while its response waits, a tap write with a strobe low),
and each must stop on a difference between the copies. All five do.

The own checks of the block run again on the grade's layout with their
bad cases (``make speed-own-checks``), as on the derivative's, with the
grade's pin check on the final DEF, its period check and case, and the
comparison benches and their cases; the figures are in the speed
grade's run record. In *speed-try1* and *release-1.3* all nineteen
passed, every bad case among them failing as it must.

Release 1.4 on the power-recovery level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench is locked for the power-recovery level as for the grade, and
runs unchanged on the level's RTL (``make lp-bench``, run *lp-bench*:
bench, coverage 99.1% of lines and 98.7% of branches, mutants 93.3%
and 90.0% in control) and final netlist (sign-off's gatesim). Latency
stays 8 cycles, the snapshot 4,800 cycles, and the input never stalls.

Gating, held operands and gated read enables change what a data output
carries on a cycle on which nothing reads it, so the comparison benches
in ``lp/tb/`` compare control outputs, valids and enables on every
cycle and each data output only on the cycles on which its valid, write
enable or memory enable is asserted. A data output that is never
compared fails its bench. ``make lp-compare`` runs five benches
(statistics unit, input stage, capture, analyzer control, output stage,
300,000 to 800,000 cycles each with resets in mid-run) and ``make
lp-compare-sram`` the SRAM wrappers of both sizes with the kit's macro
model, 1,000,000 cycles each, which also compare what each macro port
does on every edge and hold the level's read enables to their rule.
Each bench was seen to fail: ``make lp-compare-cases`` and ``make
lp-compare-sram-cases`` build 27 one-line copies (a gate enable that
drops a load, an operand cleared on a valid cycle, a chain select one
off, a read enable on a write, a stuck memory enable and more), and
every one stops on a difference.

A mutant that only widens a gate's enable changes no output. Each new
gate's enable duty in the workload, from sign-off's activity, must stay
at or under its estimate from release 1.1's run (``make lp-gate-duty``,
``lp/gate_duty.csv``); its case holds one enable high and must fail.

Shift mode is proved on the final netlists of release 1.0 and of this
level: with ``test_mode``, ``scan_en`` and both reset ports held high,
each flop loads its predecessor in the committed chain order and each
``scan_out`` carries its chain's last flop (``make equiv-final-shift``).
``tests/shift_reference.py`` generates the shift register from the
chain view; its case swaps two flops of one chain and must fail.

Sign-off's mutants on the level leave four survivors: release 1.1's
three and an accumulator bank's port B memory enable stuck high, whose
idle writes repeat the last word once the statistics unit's value
registers are gated. The SRAM comparison bench catches it (case
``memory_enable_stuck``); ``signoff/pending`` lists them.

What was not run, and weaknesses
--------------------------------

* The bench cannot see a capture, so the rule that every captured sample
  used one tap set (R1) is judged only through the loop bounds and the
  rise of the image of the taps.
* ``STEP`` written during a snapshot is not checked against a value,
  because that needs the model in the loop. ``DC_SHIFT`` and
  ``DC_BYPASS`` are changed with the source paused, so the rule that a
  write applies to the beat accepted on its edge is checked only as
  "before the next beat".
* Clearing ``CTRL.ENABLE`` during an update is placed from the length of
  the previous update, measured by polling ``COUNT``, so it lands within
  about 30 cycles of the middle of the update.
* A crossing command that acts twice with the same data is invisible at
  the ports. The crossing cases catch a repeat only where it differs in
  effect, after a core reset or with the configuration's reset data. The
  16-cycle bound after the write response, beyond which the command must
  have acted, is the bench's own.
* No bench places a BIST request on the last edges of a capture, so the
  last edge on which a start still abandons a capture (specification,
  Memory BIST) is read from the RTL only, on every level.
* The ``bist_mid`` request is placed from the previous snapshot's
  ``SNAP_CYCLES`` and a ``STATUS`` poll, which is good to about ten
  cycles, so a statistics pass shorter than about 50 cycles would be
  missed.
* The memory enables around ``BIST_EN`` edges, the enables held low in
  test mode and the observation flops are inside the block, so the bench
  does not see them. The scan chains are checked on the laid-out netlist
  only.
* The reset simulation starts from unknown registers only, not from
  random start states, and gives each reset alone at one point of the
  traffic, not in each cycle of a transfer between the clocks. Both are
  covered by the bench on the RTL, not on the netlist. Before the core
  reset the DC estimates, histories, counters, image-rejection estimates
  and analyzer state are not driven far from their reset values, so
  their clearing is not seen, and the rule that the core ignores
  commands from the configuration domain while it is in reset is not
  checked. A register on the wrong domain's reset can pass a run where
  another path also clears it: bit 0 of ``TAP(1, 2)`` on the cfg reset
  passes *core*, because the active taps also load zero in a core reset.
  Netlist simulations run without delays, so races between branches of
  the clock tree cannot show there; sign-off's hold checks cover them.
* The scan capture check loads random read data into the SRAM models
  before each capture, because no memory is read in test mode and the
  models start unknown, so unknown read data is not tested. Its fold
  reference reads the netlist's own macro pins, which is independent of
  the fold logic but not of the logic ahead of the macros. Four seeds
  are run, with 16 random patterns each, not ATPG patterns.
* The shift-mode drop uses average currents at 2p(1-p) toggles per cycle
  for gates, ignores the correlation between neighbouring flops of a
  chain, and is static, so the stagger plays no part.
* Equivalence of the final netlist is proved in functional and capture
  mode, not in shift mode, which the scan flush covers. In capture mode
  ``scan_en`` is held low and the scan outputs are left out, so the
  observation flops, which feed only the chains, are not compared at all
  and rest on the scan capture check. The capture wrappers state the
  capture clocking themselves, one pulse on every sink, and the staggered
  capture is not compared. The synthesis stages are not read as hints in
  capture mode, because the wrappers' ports differ from the block's.
  Sign-off's own comparison rests on random cycles for 620 of its 20,750
  compare points.
* Verilator is two-state, so the checks for unknown values act only in
  the four-state simulator.
* The loop bounds hold for the model's number of conjugate taps and for a
  first capture within 4,351 samples of reset (Eelpout-IQC reference
  model, Bounds and margins). The bench reads the size from ``ID``, and
  has run at 4 and at the present default of 3.
* No case has power on both sides of a pair, so the loop is not checked
  where the model's note finds the step gain largest.
* The IRR bounds are lower bounds only, so an estimate that comes out
  too high passes.
* Three mutants of sign-off's draw survive, the same three before and
  after the BIST and chain-mask checks (runs *mutants-7affe52* and
  *mutants-47c9a1d*):

  * A stuck term in the leading-one search of the log code, which drops a
    leading one at bit 33 alone, so it shows only for a value from 2^33
    to 2^34 - 1. No value that the code is taken of reaches 2^33. Each
    butterfly stage maps (a, b) to (a + Wb) / 2 and (a - Wb) / 2, which
    halves the energy of the 512 word parts up to the twiddle's
    magnitude (at most 1 + 3.7 x 10^-5), and its rounding adds at most
    half an LSB to each part. A capture of 256 full-scale samples, shifted
    left by 3, holds at most 2^37 of energy, so after 8 stages the FFT
    holds at most 5.39 x 10^8 (2^29.004). The powers of bins 1 to 127
    and 129 to 255 add up to no more, and their rounded values v to at
    most 5.39 x 10^8 / 64 + 254 / 2 = 8.42 x 10^6 a snapshot. A period
    has at most 256 snapshots, so Ptot, and A of any subband, stay below
    2.16 x 10^9 (2^31.01). B takes at most 1.5 times the larger
    correlation part, and the magnitude of U L is at most half of
    the sum of the two bin powers, so B
    stays below 1.62 x 10^9. Q is a 32-bit register. The margin to 2^33
    is a factor of four, so no test can show this mutant.
  * The address-range flag of the ``fft_bank0`` BIST collar stuck at 0.
    BIST then skips ``fft_bank0``, which shows only when that memory is
    faulty: its old contents are always written by the first FFT stage
    before they are read. The sign-off fault on ``fft_bank0`` shows that
    a stuck bit there fails the BIST run on that memory's bit, but the
    mutant check runs the bench on fault-free models, and sign-off's
    bench may neither reach inside the design nor override its
    parameters, so the bench cannot plant that fault itself. The only
    port-level way to make every BIST read fail is ``test_mode`` high
    during a run, which the specification gives no outcome for and which
    stops the core clocks in the laid-out netlist, where the group clock
    muxes select the scan clocks.
  * The capture-done flag seen as set in the capture's end condition.
    It restarts the snapshot cycle counter in every cycle of a capture
    that is not being abandoned. The counter is read only at the end of a
    snapshot, and every snapshot's FFT follows the edge that ends its
    capture, where the RTL restarts the counter too, so the mutant
    changes no output. Every chain switched off during a capture, now in
    ``axi``, takes the abandoning branch and cannot show it either. A
    model check of ``analyzer_ctrl`` against a copy with the mutant
    (SymbiYosys, ABC's PDR engine, every input free and a reset in the
    first cycle) proved all outputs equal in 11 s. A copy that also
    restarted the counter during statistics passes failed it at step 8.
    The miter is not kept in the repository.

* The ``bist_mid`` check of the BIST length has a window of 15 cycles,
  because the end of the capture, and so the end of the statistics pass,
  is found only between two ``STATUS`` reads. A hand-over after a pass
  that is late or early by less than that passes there. The length
  itself is checked to the cycle in ``bist``.
* The specification gives no outcome for a capture whose chains have all
  been switched off beyond the chains leaving at once: whether it counts
  as a snapshot in ``COUNT``, whether the period ends and commits,
  whether ``STATUS[1]`` stays high, and when the analyzer starts again
  without a write of ``ENABLE``. The bench checks none of these, and
  clears and sets ``ENABLE`` to restart. A copy of the RTL that runs a
  frozen update of the old chains when all of them leave passed
  ``axi``, because that update recomputes the same IRR values from
  unchanged accumulators, so the IRR comparison of this case was not
  seen to fail.
* The core reset in an FFT pass shows an FFT flag left without reset
  only while the next capture ends before the FFT stages left running
  after the reset. On the copy of the RTL of commit ``e9a9796`` with that
  flag, a copy of the bench that paused the source for 30 cycles after
  the release still failed, and one that paused it for 40 cycles passed.
  A copy that cleared ``ENABLE`` before the reset and set it again after
  the release passed on that copy when it waited 20 cycles or more
  before the write, so the check keeps ``ENABLE`` set over the reset.
  The four-state simulator has not run the new case.
* Sign-off's gate-level check was not run, since there is no netlist
  yet. The random-start findings above will fail it.

Release 1.1
-----------

Release 1.1 adds a sticky clip flag per chain in ``CLIP`` (Eelpout-IQC
specification, Output clip flags). Its bench and model are
``eco/bench.patch``, which ``make eco-src`` applies after the RTL patch to
copies under ``build/eco/src``, so ``tb/`` and ``model/`` stay at release
1.0. We wrote the bench from the specification and the interface
description. The RTL patch was read only after the tests were in place, to
write the targeted mutants below.

Flag model
~~~~~~~~~~

The edge monitor keeps a model of the four flags and judges every read of
``CLIP`` in every run:

* When a beat is checked against its tap set, the bench works out whether
  its rounded sum of I or Q lies outside 12 bits. Such a beat sets its
  flag on core edge k + 6, where k is the edge that accepted it.
* A write of ``CLIP`` with ``wstrb[0]`` high accepted on cfg edge E clears
  the masked flags on core edge E + 1, and a set on that edge wins. One
  accepted on the edge on which the cfg reset asserts clears nothing.
* A read accepted on edge E must answer OKAY with the flags from before E.
  With the core in reset it must answer SLVERR and 0, and so must a write.
* A core reset clears every flag.

A beat's tap set is known only when it leaves, so the monitor queues sets,
clears, reads and resets by edge and replays them in edge order once every
beat that can set a flag up to that edge has been checked. A read within
two edges after the core reset takes hold, or on the edge of its release,
is not judged. A flag that a beat lost in a core reset may have set, or
one whose beat matches two tap sets that differ in clipping, is left
unjudged until the next clear or reset. The poller reads ``CLIP`` after
every ``COUNT`` read, and every run reads it once at its end.

The release 1.0 runs changed only where release 1.1 changes the register
map: ``ID`` must read version 2, 0x02C left the unmapped addresses of
``axi``, ``CLIP`` joined the core registers whose reset value is checked,
and ``resets`` reads and writes ``CLIP`` during its long core reset.

The model gets ``clipped`` and ``clip_flag_trace``, which gives ``CLIP``
after every core edge of a stream of beats, clears and resets. Three
tests in ``model/test_model.py`` hold it to the saturation of
``correct``, to the thresholds below and to the edge rules
(``make eco-model-test``, 30 tests passed).

New runs
~~~~~~~~

Chain c gets tap D = (g, 0) and every other tap 0, so its I output is
d[n-D] (1 + g / 2^15) and its Q output d[n-D] (1 - g / 2^15). With
``DC_BYPASS`` set, g = 16 makes 2047 and -2048 the first values that
clip, g = -16 does the same on Q, and g = 8 takes -2048 to -2048.5, which
rounds to -2048 and must not clip.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checks beside the flag model
   * - ``clip``
     - full-scale beats with zero taps; for each chain, rail and sign the
       largest value that fits and the first that clips; the rounding case
       at g = 8; clips and clears of chains in turn; a clear through
       address 0x02E; the value read written back after another chain
       clipped; writes with ``wstrb[0]`` low, of ones to bits [31:4] and of
       zeros; full-word writes of ones to ``CTRL``, ``STEP``, ``AVG_LEN``,
       ``CHAIN_EN``, ``MBIST_CTRL``, ``ID``, ``STATUS`` and 0x030; a read
       and a clear accepted on one edge; 120 bubbles tagged with a chain
       whose last sample clips, with full-scale data on the bus and a
       clear among them; clips with bubbles between the slots; a beat
       moved one cycle at a time across a clear of its flag, twelve
       offsets on chains 0 and 3; 60 rounds of random streams, taps,
       masks, strobes and reads; tap writes ending in F, ``COMMIT``, a
       clear and a second ``COMMIT``; and the clear storm below
     - every expected value above; the sweep must put a clip and a clear
       of one flag on one edge and see both outcomes; the taps after the
       clear and the second commit equal those written
   * - ``clip_resets``
     - a core reset, a cfg reset (after a clear of flag 0 and a new clip of
       chain 0), a second cfg reset and both resets, each with ``CLIP`` as
       the first access in the first cycle after the release; a read and
       two writes of ``CLIP`` in a 150-cycle core reset and a write right
       after it; a clear of 5 with a cfg reset and then a core reset
       starting 0 to 7 cycles after the request, the master keeping the
       request up until the domain is in reset; each reset alone in a
       random stream with clipping taps, a random sink and background
       reads and clears of ``CLIP``
     - 0 after a core reset, flags kept over a cfg reset, the first clear
       after a cfg reset taken; SLVERR and 0 in the core reset; a clear
       answered OKAY before a cfg reset must act, one never accepted must
       not; the cfg sweep must take a clear on the cfg edge before the
       reset asserts and drop one on the edge where it asserts
   * - ``workload``
     - unchanged
     - ``latency_cycles``, ``input_stall_cycles`` and ``snapshot_cycles``
       as in release 1.0

The tap update writes its shadow taps on edges that the bench cannot see,
and a clear decoded as a tap write would replace one of them. The clear
storm therefore runs one averaging period (``AVG_LEN`` 0, ``STEP`` 0,
random input with correlated I and Q) from a core reset four times. The first pass
has no clears and gives the reference taps. In the other three a process
holds a write of F to ``CLIP`` on the bus, so the block takes a clear
every third cfg edge, and each pass starts it one cfg cycle later. The
bench checks that the clears of the three passes together fall on every
second core edge, the edges on which a clear can act, from the first
clears of the passes to past the commit, and that every pass commits the
reference taps. A tap write is the last command before the passes, so a
clear taken as a command repeats it.

Results
~~~~~~~

All figures are from the bench of commit ``634ca39`` on the patched RTL
(``CONJ_TAPS`` = 3). The table is from Verilator 5.046 with the options
of the release 1.0 table, run by hand in the build folder.

.. list-table::
   :header-rows: 1

   * - run
     - CPU s
     - saturated beats
     - ``CLIP`` reads judged
     - clears taken
   * - ``workload``
     - 1.08
     - 0
     - 1,831
     - 0
   * - ``stalls``
     - 0.02
     - 437
     - 1
     - 0
   * - ``bursts``
     - 0.14
     - 676
     - 1
     - 0
   * - ``stepmax``
     - 0.90
     - 0
     - 2,285
     - 0
   * - ``fullscale``
     - 4.35
     - 0
     - 10,945
     - 0
   * - ``bist_mid``
     - 0.29
     - 13
     - 794
     - 0
   * - ``bist``
     - 0.44
     - 0
     - 456
     - 0
   * - ``axi``
     - 0.83
     - 10,183
     - 2,048
     - 0
   * - ``resets``
     - 0.47
     - 47
     - 531
     - 0
   * - ``test``
     - 0.04
     - 19
     - 2
     - 0
   * - ``clip``
     - 0.42
     - 980
     - 157
     - 4,190
   * - ``clip_resets``
     - 0.07
     - 270
     - 91 (1 more not judged)
     - 64

In ``clip`` the storm took 4,053 clears in three passes, on every second
edge from 71 to 8,167 after the release, with the period ending at edge
8,105. In ``clip_resets`` the cfg sweep took two clears on the cfg edge
before the reset asserted and dropped two on its edge.

Sign-off's lock, design, bench, coverage and mutant checks of the ECO
level passed on commit ``634ca39`` (``make eco-bench``, run
*clip-bench*, 3.3 minutes with ``-j 4``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 runs and 8 other items pass, 5.4 s of simulation; latency 8
       cycles, 0 input stall cycles, 4,800 snapshot cycles
   * - coverage
     - 99.1% of lines (1,250 of 1,261) and 98.7% of branches (623 of
       631); none of the lines missed is in the clip logic
   * - mutants
     - 28 of 30 caught, 1 set aside, and 19 of 20 in control logic; the
       one mutant drawn in the new logic, ``u_regs.read_clip`` inverted,
       was caught by ``stalls``

The three survivors are those of release 1.0 (What was not run, and
weaknesses): the leading-one term at bit 33 of the log code, the
``fft_bank0`` collar's range flag and the capture-done flag. The mutant
set aside holds ``fft_bank1``'s write enable while idle.

The release 1.0 bench still passes: the same five checks on
``signoff/eelpout_iqc.toml`` (run *bench-release-1.0*, ``-j 3``) gave
the 10 runs in 5.1 s of simulation, 99.1% of lines, 98.7% of branches,
and 28 of 30 and 19 of 20 mutants caught. ``make eco-bench-run
BENCH_RUN=bist``, the command of the ECO level's SRAM faults, passes in
the team's four-state simulator. On a clean export of the repository with
the ``fft_bank0`` fault applied to ``tb/``, it ended with ``MBIST_STATUS
010 (fft_bank0)`` as the fault requires, the bench patch applying 3 lines
further down.

Targeted mutants
~~~~~~~~~~~~~~~~

``eco/mutants/`` holds 18 patches of the new logic, listed with what each
changes in its own list. ``make eco-mutants-new`` runs ``clip``,
``clip_resets`` and ``axi`` in the four-state simulator, first on the
unchanged copy, which passes, then on each patch. All 18 were caught
(commit ``634ca39``, 13 s).

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - first line
   * - ``set_ignores_valid``
     - ``clip``
     - CLIP read accepted on core edge 2723 gave 00000002, expected 0
       (the bubbles after the clear of flag 1)
   * - ``set_chain_swapped``
     - ``clip``
     - CLIP read accepted on core edge 441 gave 00000002, expected 1
   * - ``set_stage7_chain``
     - ``clip``
     - CLIP read accepted on core edge 3829 gave 00000001, expected 0
       (the sweep on chain 3)
   * - ``set_i_only``
     - ``clip``
     - CLIP read accepted on core edge 1225 gave 00000000, expected 1
       (the first Q case)
   * - ``clear_beats_set``
     - ``clip``
     - CLIP read accepted on core edge 3409 gave 00000000, expected 1
       (the sweep on chain 0)
   * - ``flags_kept_in_core_reset``
     - ``clip``
     - CLIP read accepted on core edge 33 gave 0000000x, expected 0
   * - ``clear_one_edge_late``
     - ``clip``
     - CLIP read accepted on core edge 3409 gave 00000000, expected 1
   * - ``clear_ignores_mask``
     - ``clip``
     - flag 0 cleared: read of 02c gave 00000000, expected 00000004
   * - ``clear_on_tap_toggle``
     - ``clip``
     - CLIP read accepted on core edge 457 gave 00000001, expected 0
   * - ``clear_taken_as_tap_write``
     - ``clip``
     - pass 1 with clears committed TAP(0,0) = 4951,9320, the pass
       without clears 28,232
   * - ``clear_shares_tap_toggle``
     - ``clip``
     - the same line as ``clear_taken_as_tap_write``
   * - ``clear_ignores_wstrb``
     - ``clip``
     - a write with wstrb[0] low: read of 02c gave 00000000, expected
       0000000f
   * - ``clear_mask_from_byte_1``
     - ``clip``
     - CLIP read accepted on core edge 457 gave 00000001, expected 0
   * - ``read_okay_in_core_reset``
     - ``clip_resets``
     - CLIP read accepted on core edge 1153 in a core reset gave 00000000
       OKAY, expected 0 SLVERR
   * - ``write_okay_in_core_reset``
     - ``clip_resets``
     - CLIP write accepted on core edge 1161 in a core reset answered
       OKAY, expected SLVERR
   * - ``write_decerr_in_core_reset``
     - ``clip_resets``
     - CLIP write accepted on core edge 1161 in a core reset answered
       DECERR, expected SLVERR
   * - ``read_decode_0x030``
     - ``clip``
     - CLIP read accepted on core edge 33 answered DECERR with the core
       out of reset
   * - ``id_version_1``
     - ``clip``
     - ID reads e1c00103, expected e1c0020T with T from 3 to 5

In the first pass of the mutants, ``clear_taken_as_tap_write`` survived:
the last command before the storm was a ``COMMIT``, which the core does
not repeat as a tap write. The storm now follows a tap write, and the
mutant fails. The model checks were also seen to fail on bad inputs: the
bench with the set moved to edge k + 5 or k + 7 fails ``clip`` and
``clip_resets``, and ``model/test_model.py`` with the model's set delay at
5 or 7, or with I alone judged, fails its flag tests.

What was not tested in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Four changes to the new logic were left out of the mutants because we
  found no input that shows them at the ports: a clear taken while the cfg
  domain is in reset, one taken before the core realigns after its reset,
  a clear sent while the core is in reset, and ``CLIP`` read data left
  ungated in a core reset. The reasons are in the list of mutants. All
  twelve runs pass on each of them in Verilator, which agrees with the
  reasoning, but no proof was run.
* ``workload``, ``stepmax`` and ``fullscale`` never clip, so their reads
  of ``CLIP`` check zeros only.
* The storm shows a clear on every edge on which one can act, but not on
  which edges the update writes its shadow taps. It rests on the period
  being the same in every pass from a core reset, which the passes show
  only by committing equal taps. It covers one period at ``AVG_LEN`` 0
  and ``STEP`` 0.
* Reads next to the core reset's entry and release are not judged, and
  neither is a flag that a beat lost in a core reset may have set.
* The same-edge sweep ran on chains 0 and 3 only, and the first access
  after each reset is judged at one point of the release.
* Only ``CONJ_TAPS`` = 3 was run. The new runs were not run from random
  start states or on a netlist, and sign-off's gate-level check was not
  run for the ECO level.
