Eelpout-IQC specification
=========================

Eelpout-IQC is the IQ-mismatch correction front end of a four-receiver
zero-IF radio. Samples of four receive chains arrive time-interleaved on
one valid/ready stream, lose their DC offset, pass a widely-linear
corrector and leave on a second stream, one beat per cycle. Beside this
real-time path a snapshot analyzer captures 256 samples of every chain,
transforms them, accumulates mirror-bin statistics and runs a normalized
LMS update of each chain's conjugate taps. The block is one flat level,
``eelpout_iqc``, in IHP SG13G2, clocked at 120 MHz.

This document fixes every number that verification needs. Ports and
registers are in the interface description (Eelpout-IQC interface), and
floorplan, clocking and power are in the implementation plan
(Eelpout-IQC implementation plan).

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - default
     - range
     - meaning
   * - ``CONJ_TAPS``
     - 3
     - 3 to 5
     - conjugate taps per chain (T below)

The direct-path delay is D = floor((T - 1) / 2), which is 1 for T = 3 and
T = 4. The first synthesis set the default to T = 3, the setting nearest
the specification's estimate of 32,000 instances. The block has 48,476
logic cells at T = 3 (the implementation plan, Size).

Number formats
--------------

All values are two's complement unless called unsigned.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - fraction bits
     - notes
   * - input and output sample, I and Q
     - 12
     - 11
     - full scale is -2048 to 2047 counts
   * - DC estimate, per chain and rail
     - 24
     - 12 (below the sample LSB)
     - leaky integrator state
   * - tap, I and Q (active and shadow banks)
     - 16
     - 15
     - -1.0 to 1 - 2^-15
   * - working tap, I and Q (update state)
     - 24
     - 23
     - the tap with 8 more fraction bits
   * - FFT word, real and imaginary
     - 16
     - 
     - sample shifted left by 3 at the first stage
   * - twiddle factor, real and imaginary
     - 16
     - 14
     - 16384 stands for 1.0
   * - accumulated pseudo-correlation
     - 32
     - 
     - signed
   * - accumulated bin power
     - 32
     - 
     - unsigned

Rounding means "add half an LSB of the result, then shift right
arithmetically" (round half up). Saturation clamps to the result's range.

Stream and chains
-----------------

A beat is accepted on a rising ``clk_core`` edge where ``in_valid`` and
``in_ready`` are both high. ``in_data[23:12]`` holds I and
``in_data[11:0]`` holds Q, and ``in_chain`` names the chain (0 to 3). Any
order of tags is allowed, including the same tag on consecutive beats.
Each chain is processed as its own sample sequence: sample n of chain c is
the n-th beat accepted with tag c since the core reset.

The output stream carries exactly the accepted beats, in acceptance order,
with the same tag on ``out_chain`` and the corrected sample on
``out_data`` (same packing). A beat leaves on an edge where ``out_valid``
and ``out_ready`` are high.

Latency
~~~~~~~

The path holds eight registers, port to port. A beat accepted on edge k
is loaded into the output register on edge k + 7, so with ``out_ready``
high from acceptance a sink takes it on edge k + 8. This beat latency of
8 cycles is measured only for beats with ``out_ready`` high from
acceptance to exit. The direct path adds a group delay of D samples of
the chain on top of it.

Flow control
~~~~~~~~~~~~

``in_ready`` is a register. The block counts the beats in flight (accepted
and not yet delivered). After each edge, ``in_ready`` is high exactly when
that count is 8 or less and the core is out of reset. At full rate the
count stays at 8, so a stall of ``out_ready`` for m cycles refuses exactly
m input beats, and the beats accepted after the stall again see a latency
of 8. With ``out_ready`` high, ``in_ready`` never falls, including while
the analyzer, the tap update or the memory BIST runs. At most 9 beats are
in flight, and the output FIFO holds all of them.

DC removal
----------

Each chain c and rail (I, Q) has a DC estimate a (24 bits, reset 0). For
sample x (12 bits) of chain c, with K = ``DC_SHIFT``:

.. code-block:: text

   d     = sat12(x - (a >>> 12))
   a_new = a + (((x << 12) - a) >>> K)

The subtraction uses the estimate from before the update. The estimate
changes only on beats of its own chain. With ``DC_BYPASS`` set, d = x and
the estimates keep their values. K = 0 is treated as K = 1.

Widely-linear corrector
-----------------------

For chain c, with d[n] the DC-removed samples of that chain (d[n] = 0 for
n < 0, that is before the first beat of the chain after reset) and the
active taps w(c, k) = wi + j wq, k = 0 to T - 1:

.. code-block:: text

   acc = (d[n-D] << 15) + sum over k of w(c,k) * conj(d[n-k])
   y[n] = sat12((acc + 2^14) >>> 15)        for I and Q separately

with w * conj(d) = (wi di + wq dq) + j (wq di - wi dq). The sum is exact
(no intermediate rounding). The history of a chain advances only on its
own beats.

Each chain has an active tap bank, used by the corrector, and a shadow
bank, written by the tap update or by software. A commit copies every
chain's shadow bank into its active bank on one edge. After a core reset
every tap is zero, so y[n] = d[n-D].

Output clip flags
-----------------

Release 1.1 adds a sticky clip flag for each chain, so that software can
see a chain whose corrected output saturates (a diverging tap set, or a
decimator level that runs high). Release 1.0 has no flags. Everything
else in this document holds for both releases.

Flag c is set on the edge that loads a saturated sample of chain c into
the corrector's stage 7, which is edge k + 6 for a beat accepted on edge
k. A sample is saturated when the rounded sum of I or of Q lies outside
the 12-bit range, so that sat12 changes it. Only valid beats set a flag.
A bubble in the pipeline sets none, whatever its stage 6 sum holds. A
beat at the largest magnitude that still fits (2047 or -2048) sets
nothing.

Software reads the flags in ``CLIP`` and clears flag c by writing 1 to
bit c with ``wstrb[0]`` high (the interface description, Registers). A
clear whose write is accepted on ``clk_cfg`` edge E takes effect on the
``clk_core`` edge that follows E, half a configuration cycle later. A
read accepted on E returns the flags from before that edge, and a read
accepted on a later configuration edge returns them cleared. If a clip
of chain c and the clear of flag c fall on the same core edge, the flag
is set after that edge, so no clip is lost.

The clear travels to the core as a command of its own, a toggle with a
4-bit mask, both registers of the configuration domain. It never shares
the toggle that carries tap writes and ``COMMIT``.

A core reset clears every flag. A configuration reset leaves the flags
as they are. Because a configuration reset asserts on a configuration
edge, which comes at least one core edge after the edge that accepted a
clear, a clear accepted before the configuration reset is always taken
whole. A write accepted on the very edge on which the configuration
reset asserts is abandoned with its response, like any other transfer,
and clears nothing.

Snapshot analyzer
-----------------

Snapshot sequence
~~~~~~~~~~~~~~~~~

The analyzer runs while ``CTRL.ENABLE`` is set. Time is divided into
averaging periods of 2^L snapshots, L = ``AVG_LEN`` (0 to 8). At the start
of a period the analyzer latches the participating chains P =
``CHAIN_EN``. A snapshot is:

1. Capture: each chain in P writes its next 256 corrected samples (as they
   leave the corrector) into its capture buffer, addresses 0 to 255 in
   order. The capture ends when every chain in P has 256 samples.
2. For each chain in P, in order 0 to 3: the FFT of its capture buffer,
   then the statistics pass of that chain.
3. At the last snapshot of the period: the tap update of every chain in P
   (unless ``CTRL.FREEZE`` is set), the image-rejection estimate of every
   chain in P, and the commit (unless frozen). The next period then
   starts.

The capture ends on the second edge after the one that takes its last
sample: for the last captured beat, accepted on edge k, the sample is
taken on edge k + 7 and the capture ends on edge k + 9. From the end of
capture to the end of the last statistics pass takes 1,200 cycles for
each chain in P (4,800 for four chains), within the limit of 9,600.

The first capture of a period, and every capture after a commit, takes
only beats whose tap selection (corrector stage 3) happened after the
commit, so every captured sample was corrected with one tap set.

Chain mask. A chain that is switched on in ``CHAIN_EN`` during a period
joins at the next period. A chain switched off leaves at once: a capture
in progress stops waiting for it, and it is left out of the period's tap
update and image-rejection estimate, whose values for it stay as they
were, unless the update pass had already begun that chain; such a chain
gets its new taps and estimate, and the period's commit makes the taps
active.

With ``ENABLE`` set and no chain in ``CHAIN_EN`` the analyzer idles:
``STATUS[1:0]`` reads 0 and ``COUNT`` holds. Once every chain of a
period is switched off, a capture stops, an FFT or statistics pass in
progress runs to its end without counting the snapshot, and the analyzer
idles; an update pass in progress first ends its period as usual
(counted, and committed unless frozen). A new period starts when a chain
is switched on.

Clearing ``CTRL.ENABLE`` abandons the current period at once: a capture
stops, an FFT, statistics or update pass in progress runs to its end,
the abandoned snapshot or period is not counted in ``COUNT``, and no
commit follows, so the active taps stay as they were. ``STATUS`` shows
the analyzer busy until the pass ends, at most one update pass later.
Setting ``ENABLE`` again starts a new period.

Setting ``FREEZE``, clearing ``ENABLE`` or a configuration reset stops
an update pass's tap writes from the second ``clk_core`` edge after the
write or the reset's assertion. Chains that it had finished keep their
new shadow and working taps, and the chain being written keeps the taps
written so far (taps 0 to j new, the rest old) in both; the next commit
makes them active. With ``FREEZE`` the pass runs on, the period is
counted, and nothing is committed.

A software ``COMMIT`` (while frozen) abandons the period as clearing
``ENABLE`` does: a capture stops, a pass runs to its end, nothing is
counted, and a new period with a new capture starts after the commit.

FFT
~~~

The transform is a 256-point radix-2 decimation-in-time FFT with one
butterfly per cycle. Stage 1 reads the capture buffer in bit-reversed
order and converts each sample to FFT words: re = I << 3, im = Q << 3.
The stages alternate between the two working banks, and stage 8 leaves
X[0] to X[255] in natural order in ``fft_bank1``.

In stage s (1 to 8), with h = 2^(s-1), every top index i with
(i mod 2h) < h pairs with i + h, using twiddle W = W256^m, m = (i mod h) *
(128 / h). With Wr = round(16384 cos(2 pi m / 256)) and Wi =
round(-16384 sin(2 pi m / 256)) (nearest integer), and the product
p = W * b computed exactly (32-bit real and imaginary parts):

.. code-block:: text

   a' = ((a << 14) + p + 2^14) >>> 15      real and imaginary alike
   b' = ((a << 14) - p + 2^14) >>> 15

So every stage halves, and X[k] = (8/256) sum x[n] W256^(nk) apart from
rounding. The magnitude of every word stays below 23,200, so no word
overflows 16 bits.

Statistics
~~~~~~~~~~

For chain c and pair index b = 0 to 127, U = X[b] and L = X[(256 - b) mod
256] (pair 0 pairs X[0] with itself; bin 128 is not used). With each
product exact:

.. code-block:: text

   pc_re = Ur Lr - Ui Li          pseudo-correlation U * L
   pc_im = Ur Li + Ui Lr
   pw_up = Ur^2 + Ui^2            upper and lower bin power
   pw_lo = Lr^2 + Li^2
   v     = (value + 32) >>> 6     each of the four, rounded

At address c * 128 + b the four accumulator banks ``acc_re``, ``acc_im``,
``acc_up`` and ``acc_lo`` receive old + v, where old is the stored word,
or 0 in the first snapshot of a period. The sums are 32 bits (signed for
re and im, unsigned for up and lo). A power per snapshot is at most 2^23
and a period has at most 256 snapshots, so the power sums cannot wrap,
and neither can the correlation sums of pairs 1 to 127. Only pair 0's
correlation can reach 2^31 (a constant full-scale input with
``DC_BYPASS`` at L = 8), and pair 0 is not used.

Tap update
~~~~~~~~~~

The update is a normalized LMS step down the gradient of the summed
squared pseudo-correlation with respect to the conjugate taps. With
R(b), Pu(b) and Pl(b) the accumulated pseudo-correlation and upper and
lower powers of pair b, and phi = 2 pi b (k - D) / 256:

.. code-block:: text

   g(k) = sum over b of R(b) ((Pl + Pu) cos phi + j (Pl - Pu) sin phi)
   w(k) <- w(k) - 2^-S g(k) / (4 sum over b of (Pu + Pl)^2)

A pair's correction lands on the side whose mirror carries the power,
so taps k and 2D - k move independently. For one tone pair at T = 4 and
S = 0 this is a full Newton step, and at T = 3 three quarters of one. For any signal the step on every mode
of the taps is at most 2^-S times T / 4, because a pair's share of the
gradient's curvature is at most T (Pu + Pl)^2. So at T = 3 or 4 and S = 0
the image falls monotonically, and at T = 5 the loop still converges.

At the end of a period, for each participating chain, over the pairs
b = 1 to 127 (pair 0 is left out), the arithmetic is exactly:

.. code-block:: text

   Ptot  = sum of (acc_up[b] + acc_lo[b])                   unsigned, 40 bits
   h     = e - 15                  e: index of the leading one of Ptot
   pu    = acc_up[b] >> h          pl = acc_lo[b] >> h      unsigned, 16 bits
   rr    = acc_re[b] >>> h         ri = acc_im[b] >>> h     signed, 17 bits
   a     = pl + pu                 d  = pl - pu
   m     = (b (k - D)) mod 256                              0 to 255
   vc    = (a C(m) + 2^13) >>> 14                           signed, 18 bits
   vs    = (d Sn(m) + 2^13) >>> 14
   G(k)  = sum of (rr vc - ri vs) + j (rr vs + ri vc)        exact, 41 bits
   Q     = sum of a^2                                        unsigned, 40 bits
   M     = Q >> (q - 15)           q: index of the leading one of Q
   R     = floor(2^31 / M)                                  17 bits
   n(k)  = G(k) >>> (q - 15)                                signed, 18 bits
   dw(k) = -(((n(k) R) + 2^(S+9)) >>> (S + 10))             real and imaginary
   w(k)  = sat24(w(k) + dw(k))                              working tap
   shadow = sat16((w(k) + 128) >>> 8)

C(m) = round(16384 cos(2 pi m / 256)) and Sn(m) = round(16384 sin(2 pi m
/ 256)) come from the FFT's twiddle table: for m below 128, C(m) = Wr(m)
and Sn(m) = -Wi(m), and C(m + 128) = -C(m), Sn(m + 128) = -Sn(m).

A chain whose Ptot is below 2^16 keeps its taps. Otherwise Q is at least
2^16, so the shift q - 15 is never negative, and the magnitude of G(k)
is at most Q.
A signal of about -18 dBFS reaches Ptot = 2^16 in one snapshot, and each
doubling of the averaging length lowers that level by 3 dB. The working
taps are reset to zero, and a software tap write sets the working tap to
the written value times 256.

Image-rejection estimate
~~~~~~~~~~~~~~~~~~~~~~~~

Pairs 1 to 127 form four subbands: s = 0 holds b = 1 to 31, s = 1 to 3
hold b = 32s to 32s + 31. For each participating chain and subband, at
the end of every period (frozen or not):

.. code-block:: text

   A      = sum of (acc_up[b] + acc_lo[b])                     unsigned
   B      = sum of (max(|re|, |im|) + (min(|re|, |im|) >> 1))   |pseudo-correlation|, approximated
   lg(x)  = 8 e + f       e: index of the leading one of x, f: the three bits below it (0 if e < 3)
   IRR    = 2 (lg(A) - lg(B))          saturated to 16 bits

IRR is 0 when A = 0, and otherwise 32767 when B = 0.

An IRR step is 10 log10(2) / 8 = 0.376 dB of image-rejection ratio, with
the ratio taken as (A / B)^2.

Reference model result
~~~~~~~~~~~~~~~~~~~~~~

On the ``mismatch`` test signal (four chains with frequency-dependent
gain and phase mismatch, L = 0) the loop starts at 27.0 to 27.4 dB of
image rejection and settles at 52.7 to 61.4 dB, measured from the
accumulators, at T = 3. It comes within 1 dB of that after 13 to 28
averaging periods at S = 0 and after 27 to 57 at S = 1 (``python3
model/loop_report.py``). The signal, the method and the full results are
in the Eelpout-IQC reference model note, section Loop results.

Memories
--------

All ten memories are two-port IHP macros. Their read data is registered
next to the macro pins, so read data is valid two cycles after the
request edge. ``A_DLY`` and ``B_DLY`` are tied to 1, and every functional
memory enable is held low while ``test_mode`` is high.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - port A
     - port B
   * - ``cap_buf0`` to ``cap_buf3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - capture write, FFT read
     - FFT read
   * - ``fft_bank0``, ``fft_bank1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - butterfly read or write, statistics read (bank 1)
     - butterfly read or write, statistics read (bank 1)
   * - ``acc_re``, ``acc_im``, ``acc_up``, ``acc_lo``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - statistics and update read
     - statistics write

A capture buffer word is {sign-extended I, sign-extended Q}, 16 bits each.
A working-bank word is {re, im}.

Memory BIST
-----------

A rising edge of ``mbist_start`` (sampled on ``clk_core``) requests a BIST
run. After a core reset ``mbist_start`` counts as low, so a start held
high across the reset requests a run once the reset ends. The analyzer
hands over the memories when it is idle or at a snapshot boundary. A
capture in progress is abandoned and its samples discarded, so BIST
needs no input traffic: for the last captured beat, accepted on edge k,
a start sampled on edge k + 8 or earlier abandons the capture, and one
sampled on k + 9 or later waits for the end of the snapshot (Snapshot
sequence). An FFT, statistics or update pass in progress finishes first.
At the end of an update pass the period is counted and commits (unless
frozen) before the hand-over. While BIST runs, ``mbist_done`` and
``mbist_fail`` are low and the corrector keeps streaming with its taps.
The run then:

1. holds every functional and BIST memory enable low for one cycle, raises
   ``BIST_EN`` on both ports of every macro, and waits one more cycle;
2. runs March C- through port A of all ten memories in parallel: up(w0),
   up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with solid
   backgrounds (all zeros, all ones) and every mask bit set; the 256-word
   memories skip addresses 256 to 511;
3. runs the same March through port B;
4. holds the enables low for one cycle, lowers ``BIST_EN``, waits two
   more cycles, because the last read is compared two edges after the
   macro takes it, and raises ``mbist_done``, with ``mbist_fail`` high if
   any read differed from its expected value.

``mbist_done`` and ``mbist_fail`` fall on the edge that samples the start
and then stay until the next start or a core reset. Each memory's result
is its bit of ``MBIST_STATUS`` (Eelpout-IQC interface, Registers), which
holds from ``mbist_done`` on, and ``mbist_fail`` is high exactly when one
of the ten bits is set. The analyzer then starts a new averaging period,
with the taps it had. ``MBIST_CTRL.INJECT`` inverts the expected value of
every compare of ``cap_buf0``, so that a run reports a failure of that
memory alone; it tests the compare path.

A start request during a run is ignored.

Run length
~~~~~~~~~~

Every March operation takes one cycle, and the two operations of an
element go to one address on consecutive cycles. The six elements hold
1 + 2 + 2 + 2 + 2 + 1 = 10 operations a word.

.. list-table::
   :header-rows: 1

   * - memories
     - words
     - operations a port
     - cycles of steps 2 and 3
   * - ``acc_re``, ``acc_im``, ``acc_up``, ``acc_lo``
     - 512
     - 5,120
     - 10,240
   * - ``cap_buf0`` to ``cap_buf3``, ``fft_bank0``, ``fft_bank1``
     - 256
     - 2,560
     - 10,240, idle for addresses 256 to 511 of each element

One sequencer drives all ten memories. It walks 512 addresses in every
element, and the 256-word memories sit out the upper half, so each of
their elements takes as long as in a 512-word memory. Every memory's
March therefore spans the same 10,240 cycles, and the run is as long as
that of a 512-word memory.

We count edges from the hand-over, the edge on which ``STATUS[2]``
rises:

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - step 1
     - 2
   * - step 2, port A
     - 5,120
   * - step 3, port B
     - 5,120
   * - step 4
     - 3
   * - hand-over to the rise of ``mbist_done``
     - 10,245

The hand-over comes on the second edge after the edge that samples the
start when the analyzer is idle, and on the fourth during a capture,
because the abandoned capture may still write for one cycle. A request
that waits for the end of a snapshot or of an update pass is handed over
on the second edge after that end. A snapshot ends with its last
statistics pass, on the edge to which ``SNAP_CYCLES`` counts. With the analyzer idle, ``mbist_done`` therefore rises on the
10,247th edge after the one that samples ``mbist_start`` high (85.4 us),
and on the 10,249th during a capture.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asynchronous active-low inputs. Each
goes through a two-stage synchronizer on its own clock, which asserts and
releases its domain's reset on that clock. In test modes
(``test_mode`` = 1) the reset port drives the domain reset directly.

Minimum length: each reset must be held low for at least 4 cycles of its
own clock (4 core cycles, 33.3 ns; 4 cfg cycles, 66.7 ns). Two cycles pass
through the synchronizer and the rest clear the pipelines and
handshakes, which all clear at once on assertion.

Core reset alone clears the DC estimates, histories, taps (active, shadow
and working), the output FIFO (beats in flight are lost), the analyzer,
the BIST state and results, the counters and the image-rejection
estimates. ``in_ready`` is low from the first synchronized cycle until the
first edge after release. The configuration registers keep their values,
and AXI accesses to core-owned registers (see the interface description)
complete with SLVERR and no effect while the core is in reset.

Configuration reset alone returns every configuration register to its
reset value and abandons any AXI transfer. The AXI ready signals are low
during it. The core ignores commands from the configuration domain while
it is in reset, and sees ``CTRL.ENABLE`` = 0, so the analyzer abandons its
period. Streaming continues with the current taps.

On release each domain realigns its command toggles to the other's state,
so no command is lost or repeated across a reset.

In release 1.1, a core reset alone also clears the clip flags, and
``CLIP`` then reads 0 and ignores writes, answering SLVERR, like every
core-owned register. A configuration reset alone keeps the flags, and
the clear command follows the rules above.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``clk_core``, ``clk_cfg``
   * - shift
     - 1
     - 1
     - ``scan_clk0`` to ``scan_clk3``, rising at 0, 6.25, 12.5 and 18.75 ns
   * - capture
     - 1
     - 0
     - ``scan_clk0`` to ``scan_clk3``, all rising at 0

There are eight chains in four groups. Chains 2g and 2g + 1 belong to
group g and shift on ``scan_clkg``. Between the last shift edge of
``scan_clk3`` and the capture pulse, and between the capture pulse and the
next shift, the tester leaves at least one idle 25 ns period with
``scan_en`` settled.

The functional inputs of every memory (address, data, enables) are
XOR-folded into observation flip-flops that are clocked only while
``test_mode`` is high, so that scan observes the logic ahead of the macro
pins.

RTL freeze and releases
-----------------------

The RTL is frozen at commit e62a124, the RTL that the first whole
sign-off passed on. Release 1.0 is built from it, and ``rtl/`` stays at
release 1.0.

Release 1.1 is a functional ECO on the routed database of release 1.0.
Its RTL is release 1.0 with the patch in ``eco/`` applied to a copy, and
the level ``eelpout_iqc_clip`` is signed off from that copy. The patch
adds the clip flags, the ``CLIP`` register, and version 2 in ``ID``.

Release 1.2 is the compact derivative ``eelpout_iqc_compact``: release
1.1's function, from the same patched copy of the RTL, laid out anew
in a slot of 2,250 x 1,500 um. Its ports, registers, clocks, modes, scan
and port budgets are those of release 1.1; only the outline and what
follows from it (pin positions, macro rows, taps and trees) differ, as
the Eelpout-IQC integration notes give them.

Release 1.3 is the speed grade ``eelpout_iqc_135``, section Speed grade
below. Release 1.4 is the power-recovery level ``eelpout_iqc_lp``,
section Power-recovery level. Release 1.5 changes no function. Release
1.6 is the derivative ``eelpout_iqc_cap512``, section Derivative with
512-word capture buffers.

Speed grade
-----------

``eelpout_iqc_135`` is release 1.1 at 135 MHz, for a radio unit that
carries four chains of 33.75 MS/s in the same chip floorplan. Its
function (clip flags included), ports, registers, outline of 2,500 x
1,667 um, pin positions and order, supply taps, modes, scan and bench are
release 1.1's; only the clock periods and what follows from them change.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - release 1.1
     - speed grade
   * - ``clk_core``
     - 120 MHz, 8.333 ns
     - 135 MHz, 7.407 ns
   * - ``clk_cfg``
     - 60 MHz, 16.666 ns
     - 67.5 MHz, 14.814 ns
   * - ``scan_clk0`` to ``scan_clk3``
     - 40 MHz, 25 ns, 6.25 ns apart in shift, aligned in capture
     - the same

``clk_cfg`` is exactly twice the core period and still divided by two
from ``clk_core``'s source outside the block, with aligned rising edges.
At 14.815 ns the edges would drift apart by 1 ps per cycle. The port
delays, in nanoseconds, are release 1.1's: 3.3 ns in and 3.75 ns out
against ``clk_core``, 9.2 ns against ``clk_cfg``, 10 ns on the scan
ports, so the budgets inside the block shrink with the period.

Cycle figures
~~~~~~~~~~~~~

Every figure in cycles is release 1.1's:

* Beat latency 8: a beat accepted on edge k is loaded into the output
  register on edge k + 7 (section Latency).
* A saturating beat sets its chain's clip flag on edge k + 6, the edge
  that loads corrector stage 7 (section Output clip flags).
* The accumulator update stays one cycle from registered read data to
  ``B_DIN``.
* No input stall with ``out_ready`` high.
* An AXI4-Lite read answers with ``RVALID`` on the edge after the
  address handshake, as in the Eelpout-IQC interface. The grade
  registers ``ARADDR`` on every edge while ``ARREADY`` is low and decodes
  the read from that register, which holds the handshake's address
  because a manager holds ``ARADDR`` while ``ARVALID`` is high.

Corrector stages
~~~~~~~~~~~~~~~~

The corrector keeps its stage count, so the latency holds; its long
paths are rebalanced inside the stages. Stage n is loaded on edge
k + n - 1 for the beat accepted on edge k.

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - release 1.1
     - speed grade
   * - 1
     - k
     - input register
     - the same
   * - 2
     - k + 1
     - DC-removed sample
     - the same
   * - 3
     - k + 2
     - window and active tap set of the beat's chain
     - multiplier operands: di, wi, wq of each tap and the pre-adds
       wi + wq (17 bits), di + dq and di - dq (13 bits), and the direct
       sample
   * - 4
     - k + 3
     - pre-adds and the three products per tap
     - the three products per tap alone: di (wi + wq), wq (di - dq),
       wi (di + dq)
   * - 5
     - k + 4
     - exact sum of the products, bits 30 to 14 kept
     - the same
   * - 6
     - k + 5
     - direct path added, rounding
     - the same
   * - 7
     - k + 6
     - saturation, clip flag set
     - the same
   * - 8
     - k + 7
     - output register
     - the same

The products stay exact, and each output equals release 1.1's on every
cycle.

Snapshot
~~~~~~~~

The grade keeps release 1.1's FFT, statistics and accumulator pipelines.
The FFT runs 128 butterflies a stage; a stage starts reading on the edge
that takes the last write of the stage before, and five registers (read
request, read data, operands, product, write request) lie between a read
request and its write, as in release 1.1. The end of capture to the end
of the last statistics pass therefore takes the same 4,800 cycles for
four chains, 35.6 us at 7.407 ns, within the 9,600-cycle limit; the
bench's workload run measures it at the grade's period.

Power-recovery level
--------------------

``eelpout_iqc_lp`` is release 1.1 with less power, for a radio unit with
a tighter thermal budget. Its function (clip flags included), ports,
registers, clocks (120 MHz and 60 MHz), modes, outline, pins, supply
taps, scan groups, chain count and bench are release 1.1's. Every figure
in cycles holds: beat latency 8, the clip flag on edge k + 6, the
snapshot in 4,800 cycles, no input stall with ``out_ready`` high.

Power. On the bench's workload at the typical corner the level draws at
most 45.0 mW, against release 1.1's 50.05 mW. Setup keeps at least
+0.10 ns at the slow corner in functional mode, and the cell area stays
at or under release 1.1's 901,323 um2. Shift power is measured against
release 1.1's 31.74 mW, and the static drop in shift stays within 2%.

What changes inside. Registers that hold their value on most cycles sit
behind clock gates, the statistics unit's multiplier operands are held
at zero while no bin pair is in their stage, and the SRAMs' read and
write enables are raised only with their memory enable. None of this is
seen at the ports. Registers and SRAM pins that no output reads on a
cycle may hold where release 1.1's changed (the capture buffers' write
data while their write enable is low, for example); every output,
valid and enable of each changed unit equals release 1.1's on every
cycle on which it is read.


Derivative with 512-word capture buffers
----------------------------------------

``eelpout_iqc_cap512`` is a smaller macro for the next chip of the radio
unit. That chip asks for release 1.1's function at the ports and
registers in a smaller die, and leaves the organization of the memories
to the block. This is the level's own requirement, and for this level it
takes the place of the memory list of section Memories (four 256x32
capture buffers, one per chain, and ten macros in all). The level holds
the four capture buffers in two 512x32 macros, one for each pair of
chains, which needs less macro area and so a smaller die.

In this section the block means release 1.1. The level is built from
release 1.1's RTL with its own copies of the modules that change: the
capture (two write enables and address bit 8), the FFT (its capture
read), the BIST sequencer and collars, and the top with its eight
macros. ``CONJ_TAPS`` stays 3.

As the block
~~~~~~~~~~~~

Everything that the next section does not list is as the block:

* the function, every register with its reset value and responses, and
  ``ID``, which reads version 2;
* the ports, port budgets, clocks (120 and 60 MHz), modes and resets;
* every figure in cycles: beat latency 8, the clip flag on edge k + 6,
  the snapshot in 4,800 cycles, no input stall with ``out_ready`` high,
  and the one-cycle accumulator update;
* the memory BIST sequence, its run length and the edges on which the
  hand-over and ``mbist_done`` come (section Memory BIST);
* scan: eight chains in four groups, balanced within 5%;
* the offset that the chip may have between the ``clk_cfg`` and
  ``clk_core`` port edges, at least 0.155 ns early and 0.104 ns late,
  because the chip uses release 1.1's clock divider;
* the bench, which runs unchanged on the level's RTL and final netlist;
* the limits, but for the outline.

Departures from the block
~~~~~~~~~~~~~~~~~~~~~~~~~

This table lists every way in which the level differs from the block.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - item
     - block (release 1.1)
     - ``eelpout_iqc_cap512``
   * - memories
     - ten macros, 1,180,200 um2: ``cap_buf0`` to ``cap_buf3`` (256x32,
       one per chain), ``fft_bank0``, ``fft_bank1`` and the four
       accumulator banks
     - eight macros, 1,096,434 um2: ``cap_buf01`` and ``cap_buf23``
       (512x32, two chains each) in place of the four capture buffers
       (section Capture memories below)
   * - ``MBIST_STATUS`` bits 0 to 3 for a faulty capture macro
     - bit c is set by a fault of chain c's buffer
     - bit c is set by a fault in chain c's half of its macro, and a
       fault outside one half's rows sets both bits of the macro
       (section BIST status below)
   * - SRAM faults of sign-off
     - a stuck read-data bit in each of the ten macros, each reported by
       its own bit alone
     - six faults in the capture macros, reported by one or two bits,
       and the block's six in the FFT and accumulator banks (section
       BIST status below)
   * - outline
     - 2,500 x 1,667 um (4,167,500 um2)
     - A 1.5 to 1 rectangle with the block's core insets (40 um north
       and south, 10 um east and west). The core holds the macros and
       the level's own standard cells (no fill) at 53% utilization,
       with the cell area taken from the level's first routed run, and
       the die is then held. The die area must lie within 3,920,000 to
       4,005,000 um2.
   * - pins
     - release 1.0's shapes, positions and order
     - Release 1.1's edges, layers, sizes and order along each edge.
       Each position maps linearly from its release 1.1 pin region (the
       span between the macros of row N or row S, or band 1) to the
       level's, so the coordinates differ from release 1.1's, and the
       level's pin order view gives them.
   * - supply taps
     - six per net: VDD at W/6 - 40, W/2 - 40 and 5W/6 - 40 um, VSS
       40 um east of each, on the north and south edges, W = 2,500 um
     - the same rule, with W the level's own die width
   * - hand-off views
     - ``handoff/``
     - ``handoff/cap512/``: the block's set of views, built from the
       level's own routed database, with the top cell and module still
       named ``eelpout_iqc``. The Liberty models, the SDC files, the
       chain lengths and the test-mode port groups follow the level's
       own layout, so the chip must use these and not release 1.1's.

The macro rows, bands and clock trees inside the outline follow from it
and are derived in the Eelpout-IQC implementation plan. The integration
notes give the level's figures (Eelpout-IQC integration notes, section
Release 1.6).

Capture memories
~~~~~~~~~~~~~~~~

Two RM_IHPSG13_2P_512x32_c2_bm_bist macros of 150,650 um2 replace the
block's four 256x32 capture buffers of 96,267 um2. The other six macros
are the block's. All eight are two-port IHP macros used as in section
Memories: read data is registered next to the macro pins, ``A_DLY`` and
``B_DLY`` are tied to 1, and every functional memory enable is low while
``test_mode`` is high.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - port A
     - port B
   * - ``cap_buf01``, ``cap_buf23``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - capture write, FFT read
     - FFT read
   * - ``fft_bank0``, ``fft_bank1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - as the block
     - as the block
   * - ``acc_re``, ``acc_im``, ``acc_up``, ``acc_lo``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - as the block
     - as the block

Sample n (0 to 255) of chain c is written at address 256 c[0] + n of
``cap_buf01`` for c < 2, and of ``cap_buf23`` otherwise. The word is the
block's, {sign-extended I, sign-extended Q}. Each chain's 256 words are
its half of the macro:

.. list-table::
   :header-rows: 1

   * - chain
     - macro
     - addresses (half)
     - ``MBIST_STATUS`` bit
   * - 0
     - ``cap_buf01``
     - 0 to 255
     - 0
   * - 1
     - ``cap_buf01``
     - 256 to 511
     - 1
   * - 2
     - ``cap_buf23``
     - 0 to 255
     - 2
   * - 3
     - ``cap_buf23``
     - 256 to 511
     - 3

Two chains share each macro, in time only:

* A capture accepts at most one beat a cycle, so the two chains of a
  macro never write on the same edge, and port A takes at most one write
  a cycle.
* Stage 1 of chain c's FFT reads chain c's half, in bit-reversed order,
  on both ports.
* A capture write and a stage-1 read never meet in one macro. The
  capture of every chain ends before the first FFT of the snapshot
  starts, and the next capture starts after the last statistics pass, or
  after the commit at the end of a period. The level's RTL asserts this
  in simulation: a run fails if a capture write and an FFT read are
  enabled on one capture macro on the same edge.

BIST during a capture
~~~~~~~~~~~~~~~~~~~~~

A BIST request during a capture abandons it, as in the block. Its
samples are discarded, and after the run the analyzer starts a new
period whose first capture takes 256 new samples of every chain in it.
The capture writes already in its pipeline land in the drain cycles
before the hand-over, on the first and second edge after the edge that
samples the start, so no capture write falls in step 1 of the run, where
every enable is low. The hand-over comes on the fourth edge after the
edge that samples the start, and ``mbist_done`` rises on the 10,249th,
as in the block.

The sequencer walks 512 addresses in every element, as in the block. The
capture macros now use all of them, and only ``fft_bank0`` and
``fft_bank1`` sit out addresses 256 to 511, so the run takes the block's
10,245 edges from the hand-over.

BIST status
~~~~~~~~~~~

``MBIST_STATUS`` keeps its ten bits, and ``mbist_fail`` is high exactly
when one of them is set. Bits 4 to 9 name the FFT and accumulator banks
as in the block. Bit c of bits 0 to 3 is set when a compare at an
address in chain c's half differs from its expected value, on either
port. Each capture macro's collar keeps one fail flag per half and
selects it by address bit 8 of the compared read, which travels with the
read through its pipeline. Bits 0 and 1 therefore belong to
``cap_buf01``, and bits 2 and 3 to ``cap_buf23``.

* A fault confined to the rows of one half, such as a stuck cell, sets
  that half's bit alone.
* A fault that reaches both halves sets both bits of its macro: a stuck
  data-out, data-in or mask bit, a column fault, a control fault, or an
  address fault such as a stuck address bit 8. In the block the same
  fault sets the bit of one buffer alone.

A pair of bits of one macro set together is read as a fault of the whole
macro. Two separate faults, one in each half, give the same reading, and
the register cannot tell them apart.

``MBIST_CTRL.INJECT`` inverts the expected value of every compare in
chain 0's half (addresses 0 to 255 of ``cap_buf01``, both ports), so a
run on fault-free memories reports ``MBIST_STATUS`` 001 alone, as in the
block.

The level's sign-off plants these SRAM faults, one at a time, in a copy
of the level. Each must end the bench's BIST run on its first run with
``mbist_fail`` high, ``STATUS[4:2]`` at 110 and exactly the bits below.

.. list-table::
   :header-rows: 1

   * - fault
     - macro
     - ``MBIST_STATUS``
   * - bit 5 of word 37 stuck at 1 (chain 0's half)
     - ``cap_buf01``
     - 001
   * - bit 18 of word 421 stuck at 0 (chain 1's half)
     - ``cap_buf01``
     - 002
   * - bit 29 of word 200 stuck at 0 (chain 2's half)
     - ``cap_buf23``
     - 004
   * - bit 11 of word 346 stuck at 1 (chain 3's half)
     - ``cap_buf23``
     - 008
   * - a stuck read-data bit
     - ``cap_buf23``
     - 00C
   * - a fault of address bit 8
     - ``cap_buf01``
     - 003
   * - a stuck read-data bit, as in the block
     - ``fft_bank0``, ``fft_bank1``, ``acc_re``, ``acc_im``, ``acc_up``,
       ``acc_lo``
     - 010, 020, 040, 080, 100 and 200, in that order
