Eelpout-IQC interface
=====================

The block has two streams on ``clk_core``, an AXI4-Lite register port on
``clk_cfg``, and test and BIST ports. ``clk_cfg`` is ``clk_core`` divided
by two outside the block, and its rising edges coincide with every second
rising edge of ``clk_core``. All numbers and algorithms behind the ports
are in the Eelpout-IQC specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - south
     - core clock, 120 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``clk_cfg``
     - in
     - 1
     - 
     - north
     - configuration clock, 60 MHz
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - north
     - configuration reset, active low
   * - ``in_valid``
     - in
     - 1
     - core
     - west
     - input beat valid
   * - ``in_ready``
     - out
     - 1
     - core
     - west
     - input beat accepted when high with ``in_valid``
   * - ``in_data``
     - in
     - 24
     - core
     - west
     - I in [23:12], Q in [11:0]
   * - ``in_chain``
     - in
     - 2
     - core
     - west
     - chain tag
   * - ``out_valid``
     - out
     - 1
     - core
     - east
     - output beat valid
   * - ``out_ready``
     - in
     - 1
     - core
     - east
     - output beat taken when high with ``out_valid``
   * - ``out_data``
     - out
     - 24
     - core
     - east
     - corrected I in [23:12], Q in [11:0]
   * - ``out_chain``
     - out
     - 2
     - core
     - east
     - chain tag
   * - ``s_axi_*``
     - 
     - 
     - cfg
     - north
     - AXI4-Lite slave: 12-bit addresses, 32-bit data, ``awprot``,
       ``arprot``, ``wstrb``, ``bresp`` and ``rresp``
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in shift and capture modes
   * - ``scan_en``
     - in
     - 1
     - scan
     - south
     - 1 in shift mode
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1
     - 
     - south
     - shift and capture clocks of groups 0 to 3
   * - ``scan_in``
     - in
     - 8
     - scan
     - south
     - chain inputs; bits 2g and 2g + 1 on ``scan_clkg``
   * - ``scan_out``
     - out
     - 8
     - scan
     - south
     - chain outputs
   * - ``mbist_start``
     - in
     - 1
     - core
     - south
     - a rising edge starts a memory BIST run
   * - ``mbist_done``
     - out
     - 1
     - core
     - south
     - the last run has ended
   * - ``mbist_fail``
     - out
     - 1
     - core
     - south
     - the last run found a fault (valid with ``mbist_done``)

Streams
-------

Both streams transfer on a rising ``clk_core`` edge with valid and ready
high, and only such an edge transfers a beat, so the source may lower
``in_valid`` before its beat is taken. ``in_ready`` is a register output
and does not depend on ``in_valid`` or ``out_ready`` in the same cycle.
``out_valid`` and the output data are register outputs, and
``out_valid`` does not wait for ``out_ready``. Once ``out_valid`` is
high, it and the data hold until the beat is taken. Flow control and
latency are specified in the specification's stream section.

AXI4-Lite port
--------------

The slave has one write and one read in flight at most.

* Write: ``s_axi_awready`` and ``s_axi_wready`` rise together, for one
  cycle, in the cycle after both ``s_axi_awvalid`` and ``s_axi_wvalid`` are
  high and no write response is waiting. ``s_axi_bvalid`` rises on the
  next edge and holds until ``s_axi_bready``.
* A response is waiting until the edge that takes it, so with
  ``s_axi_bready`` or ``s_axi_rready`` held high a new write or read is
  accepted every third ``clk_cfg`` cycle.
* Read: ``s_axi_arready`` rises for one cycle in the cycle after
  ``s_axi_arvalid`` is high and no read response is waiting.
  ``s_axi_rvalid`` rises on the next edge and holds, with its data, until
  ``s_axi_rready``.
* Address bits [1:0] and the ``prot`` inputs are ignored.
* A byte whose ``wstrb`` bit is low keeps its value. Tap registers take
  whole words only: a tap write with any strobe low has no effect and
  answers SLVERR.
* A write to a read-only register has no effect and answers SLVERR. An
  address not in the map answers DECERR and reads as 0.
* Core-owned registers (marked core below) answer SLVERR and have no
  effect while the core is in reset; their reads then return 0.
* All ready signals are low while the configuration domain is in reset.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read and write of one register accepted on the same edge
     - the read returns the value from before the write
   * - software tap write and a tap update of the same chain
     - a tap write is accepted only while ``CTRL.FREEZE`` is set, when the
       update does not run; otherwise it answers SLVERR
   * - ``CTRL.COMMIT`` and an update commit
     - ``CTRL.COMMIT`` acts only while frozen, when the update never
       commits; otherwise it has no effect (the write still answers
       OKAY). ``FREEZE`` is taken from before the write, so a write that
       sets ``FREEZE`` and ``COMMIT`` together does not commit, and one
       that clears ``FREEZE`` and sets ``COMMIT`` does
   * - tap update against the corrector
     - the update writes only shadow taps; the corrector reads active
       taps, which change only at a commit, on one edge for all chains
   * - capture against FFT reads of the same buffer
     - never at once: a capture ends before its FFT starts, and the next
       capture starts after the last statistics pass
   * - memory BIST against the analyzer
     - BIST takes the memories only when the analyzer is idle or at a
       snapshot boundary; a capture in progress is abandoned, other
       passes finish first
   * - ``mbist_start`` during a BIST run
     - ignored
   * - capture writes and FFT reads on one capture macro
       (``eelpout_iqc_cap512``)
     - never at once: a capture ends for every chain before the first
       FFT reads, and the next capture starts after the last statistics
       pass, or after the commit at a period end. Port A takes at most
       one capture write a cycle, since the stream carries one beat a
       cycle
   * - ``mbist_start`` during a capture (``eelpout_iqc_cap512``)
     - as in release 1.1: the capture is abandoned and its samples
       discarded, the last edge on which a start still abandons it and
       the edges of the hand-over and ``mbist_done`` are those that the
       specification gives (Memory BIST, Run length), and the next
       capture takes new samples of every chain. The capture writes
       already in flight land on the first and second edge after the
       start is sampled, before the hand-over on the fourth
   * - clear of ``CLIP`` flag c and a clip of chain c on the same core
       edge (release 1.1)
     - the flag is set after the edge
   * - read of ``CLIP`` accepted on the edge that accepts a write to it
       (release 1.1)
     - the read returns the flags from before the write; the clear acts
       on the next core edge, and a read accepted on any later
       configuration edge sees it
   * - write of ``CLIP`` and a configuration reset (release 1.1)
     - a clear accepted before the edge on which the configuration reset
       asserts is taken whole; one accepted on that edge is abandoned and
       clears nothing
   * - write of ``CLIP`` with ``wstrb[0]`` low, or with bits [31:4]
       (release 1.1)
     - those bits have no effect, and the write answers OKAY
   * - configuration write during a snapshot
     - ``STEP`` and ``FREEZE`` act from the next cycle; a ``DC_SHIFT`` or
       ``DC_BYPASS`` write accepted on ``clk_cfg`` edge E applies to the
       beat accepted on E and every later one;
       ``AVG_LEN`` and ``CHAIN_EN`` are taken at the start of the next
       period, except that a chain switched off leaves at once;
       clearing ``ENABLE`` abandons the period

Registers
---------

Byte addresses. Reset values apply after a configuration reset (cfg) or a
core reset (core). In every register, bits outside the listed fields read
0 and ignore writes. A tap write or ``COMMIT`` accepted on ``clk_cfg``
edge E writes the shadow tap, or changes the active taps, on the second
``clk_core`` edge after E.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - cfg
     - 0xE1C0_0V0T
     - [31:16] 0xE1C0, [15:8] version V (1 in release 1.0, 2 in
       release 1.1), [7:0] ``CONJ_TAPS``
   * - 0x004
     - ``CTRL``
     - RW
     - cfg
     - 0x0000_0000
     - [0] ``ENABLE`` analyzer runs; [1] ``FREEZE`` no tap update or
       commit; [2] ``DC_BYPASS``; [8] ``COMMIT`` write 1 to copy the
       shadow taps to the active taps while frozen, reads 0
   * - 0x008
     - ``STEP``
     - RW
     - cfg
     - 0x0000_0004
     - [3:0] S, step 2^-S
   * - 0x00C
     - ``AVG_LEN``
     - RW
     - cfg
     - 0x0000_0002
     - [3:0] L, 2^L snapshots per period; a value above 8 is stored as 8
   * - 0x010
     - ``CHAIN_EN``
     - RW
     - cfg
     - 0x0000_000F
     - [3:0] chains taking part in the analysis
   * - 0x014
     - ``DC_SHIFT``
     - RW
     - cfg
     - 0x0000_0008
     - [3:0] K of the DC estimator
   * - 0x018
     - ``STATUS``
     - RO
     - core
     - 0
     - [0] capture in progress; [1] analyzer busy; [2] BIST running;
       [3] ``mbist_done``; [4] ``mbist_fail``; [11:8] chains of the
       current period
   * - 0x01C
     - ``COUNT``
     - RO
     - core
     - 0
     - [15:0] snapshots completed, [31:16] periods completed (both wrap).
       A period is counted on the ``clk_core`` edge before the one on
       which its commit lands, so a read accepted after the read of
       ``COUNT`` that shows the period sees the committed taps
   * - 0x020
     - ``MBIST_CTRL``
     - RW
     - cfg
     - 0
     - [0] ``INJECT``
   * - 0x024
     - ``MBIST_STATUS``
     - RO
     - core
     - 0
     - [9:0] failing memories: cap_buf0 to 3, fft_bank0, fft_bank1,
       acc_re, acc_im, acc_up, acc_lo. In ``eelpout_iqc_cap512`` bits 0
       to 3 name the halves of two capture macros (section Derivative
       with 512-word capture buffers)
   * - 0x028
     - ``SNAP_CYCLES``
     - RO
     - core
     - 0
     - [15:0] cycles from the end of the last capture to the end of its
       last statistics pass
   * - 0x02C
     - ``CLIP``
     - RW1C
     - core
     - 0
     - [3:0] flag of chain c, set when a sample of chain c saturated at
       corrector stage 7 since the flag was last cleared or the core
       reset; writing 1 to bit c with ``wstrb[0]`` high clears flag c
       and leaves the others. Release 1.1 only: in
       release 1.0 this address answers DECERR
   * - 0x040 + 16c + 4s
     - ``IRR(c, s)``
     - RO
     - core
     - 0
     - [15:0] image-rejection estimate of chain c, subband s, sign
       extended to 32 bits
   * - 0x100 + 32c + 4k
     - ``TAP(c, k)``
     - RW
     - core
     - 0
     - [31:16] I, [15:0] Q of tap k of chain c, k below ``CONJ_TAPS``.
       Reads give the active tap. A write (only while frozen) sets the
       shadow tap and the working tap

Derivative with 512-word capture buffers
----------------------------------------

``eelpout_iqc_cap512`` (release 1.6) has release 1.1's ports, pin order,
registers, reset values and responses. ``ID`` reads version 2, as in
release 1.1, so software cannot tell the two apart by a register, and
software that decodes ``MBIST_STATUS`` must know which macro it runs on.
Only bits 0 to 3 of ``MBIST_STATUS`` differ:

.. list-table::
   :header-rows: 1

   * - bit
     - release 1.1
     - ``eelpout_iqc_cap512``
   * - 0
     - ``cap_buf0``
     - chain 0's half of ``cap_buf01``, addresses 0 to 255
   * - 1
     - ``cap_buf1``
     - chain 1's half of ``cap_buf01``, addresses 256 to 511
   * - 2
     - ``cap_buf2``
     - chain 2's half of ``cap_buf23``, addresses 0 to 255
   * - 3
     - ``cap_buf3``
     - chain 3's half of ``cap_buf23``, addresses 256 to 511
   * - 4 to 9
     - ``fft_bank0``, ``fft_bank1``, ``acc_re``, ``acc_im``, ``acc_up``,
       ``acc_lo``
     - the same

A fault confined to the rows of one half sets that half's bit alone. A
fault that reaches both halves of a macro (a stuck data-out, data-in or
mask bit, a column, a control or an address fault) sets both of its
bits, where release 1.1 sets one. ``MBIST_CTRL.INJECT`` gives
``MBIST_STATUS`` 001 alone, as in release 1.1. The specification gives
the rule and the faults that sign-off plants (section Derivative with
512-word capture buffers, BIST status).

Nothing else at the ports and registers differs. The pin coordinates,
the timing models, the scan chain lengths and the test-mode port groups
follow the level's own layout and come with its views (Eelpout-IQC
integration notes, section Release 1.6).
