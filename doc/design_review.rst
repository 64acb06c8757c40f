Design review
=============

The architecture plan was reviewed before design work, and a second set
of cases was raised against the plan and the requirements later. The
plan of release 1.1, the clip flag ECO, was reviewed in the same way
before its patch was written, and so was the plan of release 1.2, the
compact derivative, before its floorplan was drawn, the plan of
release 1.3, the 135 MHz speed grade, before its RTL was changed, and
the plan of release 1.4, power recovery, before its RTL was changed, and
the plan of release 1.5, test-mode sign-off and the full rule deck,
before its configurations were changed, and the plan of release 1.6,
the derivative with 512-word capture buffers, before its RTL was
changed. Each
row gives the failing case, its severity, the fix now in the
specification and the test or run that covers it. Bench runs are named
by their ``+test`` plusarg (see the verification plan). Runs on the
routed layout are named in the run records.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Averaging length 1 at the largest step: the next capture started
       while the update ran, taps went live a snapshot late and the image
       oscillated with a period of six updates.
     - serious
     - The update runs and the taps are committed before the next
       capture, which takes only beats whose tap selection came after the
       commit (an epoch bit travels with each beat).
     - bench ``stepmax`` (S = 0, L = 0: image does not fall back between
       periods, taps within the model's bounds); model case ``stepmax``
   * - R2
     - A full-scale tone wrapped the 16-bit bin powers within 2 to 4
       snapshots.
     - serious
     - Every FFT stage halves, samples enter as 16-bit words shifted left
       by 3, products are rounded and shifted right by 6, at most 2^8
       snapshots a period; 32-bit sums cannot wrap.
     - bench ``fullscale`` (L = 8) against the model's bounds; model case
       ``fullscale`` gives the accumulator peak
   * - R3
     - Three cycles of ``out_ready`` low kept three beats in the FIFO for
       good, so every later beat took 11 cycles.
     - serious
     - ``in_ready`` is high only while 8 or fewer beats are in flight, so
       each stalled cycle refuses one beat and later beats return to 8
       cycles.
     - bench ``stalls``
   * - R4
     - ``mbist_start`` during the statistics pass corrupted the
       accumulators and the next update committed bad taps.
     - serious
     - BIST takes the memories only at a snapshot boundary (a capture is
       abandoned), with every enable low one cycle around each
       ``BIST_EN`` edge, keeps the taps and starts a new period after.
     - bench ``bist_mid`` (done within the window that the ``STATUS``
       reads allow) and ``bist`` (``mbist_done`` on its exact cycle, all
       ten ``MBIST_STATUS`` bits)
   * - R5
     - In shift mode, functional paths between groups had 6.25 ns less
       0.75 ns and missed by 1.3 to 2.8 ns, because the scan flop's D
       checks ignore the scan enable.
     - serious
     - The shift SDC times paths between different scan clocks against
       one scan period (a 25 ns maximum delay) in place of the stagger,
       with its reason; hold stays timed. A plain setup false path would
       leave them with no bound, which sign-off refuses.
     - shift-mode timing in sign-off (run *release-1.0*, setup and hold
       met at every corner), with the hold slack between every ordered
       pair of groups from ``make final-paths`` (run record on sign-off);
       ``make scan-flush-final``, the chain flush of the final netlist at
       40 MHz with the stagger
   * - R6
     - A reset of one domain alone made false events, changed registers
       between the other domain's edges, or let AXI write core state in
       reset.
     - serious
     - Each reset is asserted and released on its own clock, each domain
       sees the other's reset state, ignores its commands during it and
       realigns toggles on release; core-owned registers answer SLVERR
       while the core is in reset.
     - bench ``resets``; ``make reset-sim`` on the final netlist, each
       reset alone at its minimum length with the other domain running,
       and both together
   * - R7
     - SRAM ``DIN`` and ``BM`` need about 1.0 ns of hold at the slow
       corner; a branch 0.6 ns early left -0.2 ns on hundreds of pins.
     - serious
     - The SRAM clock branch is 0.9 to 1.0 ns early, with a slew limit at
       the SRAM clock pins.
     - ``make clock-report`` on the routed layout (run *release-1.0*: every
       SRAM lead in 0.919 to 0.980 ns after one ECO edit, hold cells 0.19%
       of cell area, run record on the clock trees); hold at every corner
       in sign-off (*release-1.0*)
   * - R8
     - ``rst_cfg_n`` was timed against ``clk_core``.
     - minor
     - Both reset ports are asynchronous, bounded by ``set_max_delay``.
     - sign-off ``constrained`` and ``crossings``
   * - R9
     - Scan clocks at the south and the core clock at the north
       unbalanced the shared trees in capture mode.
     - minor
     - ``clk_core`` enters beside the scan clocks at the south centre;
       the group muxes sit at the regions' inner corners.
     - floorplan check (pin sides); capture-mode hold and port skew in
       sign-off (run *release-1.0*, port skew 0.108 ns at most)
   * - R10
     - A capture waited for ever on a silent chain.
     - minor
     - ``CHAIN_EN`` masks chains.
     - bench ``axi`` (masked chain)
   * - R11
     - 16-bit taps froze the update at small steps.
     - minor
     - The update keeps 24-bit working taps.
     - bench ``workload`` and model case ``mismatch``
   * - R12
     - The direct-path delay D was outside the latency figure; pair 0
       entered the update.
     - minor
     - Latency is the beat latency, with D stated beside it; pair 0 is
       left out of the update.
     - bench ``stalls`` and ``workload`` (latency), model
   * - R13
     - The die, inset and rows did not close.
     - minor
     - Trial die 2,450 by 1,633 um, insets 40 and 10 um, rows and
       channels recomputed in the implementation plan; the die was set
       to 2,520 by 1,680 um from the first placed cell area, and at RTL
       freeze to 2,500 by 1,667 um from the first routed cell area.
     - floorplan check in CI
   * - R14
     - The farthest sink is about 2.6 mm from its port, which leaves
       little under the 3.0 ns insertion limit.
     - minor
     - A trial tree at the placed stage and a strong Metal5 trunk.
     - trial tree run at the placed stage; insertion delay of every
       clock on the routed layout (``make clock-report``, run *release-1.0*:
       at most 2.46 ns functional and 2.26 ns shift)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A wideband signal at -24 dBFS gives bin powers near 64; shifting
       products right by 8 truncated them to 0 and biased the
       correlations negative, so the update moved the wrong way.
     - serious
     - Samples enter the FFT shifted left by 3, each stage rounds, and
       products are rounded and shifted right by 6.
     - model case ``mismatch`` (wideband tones at moderate level) and
       bench ``workload``
   * - S2
     - A chain enabled in mid-period accumulated onto stale sums.
     - serious
     - A chain switched on joins at the next period; one switched off
       leaves at once and is left out of the update.
     - bench ``axi`` (mask changes mid-period, every chain switched off
       during a capture)
   * - S3
     - With no input traffic a capture never ended, so BIST never
       started.
     - serious
     - ``mbist_start`` abandons a capture in progress.
     - bench ``bist`` (``in_valid`` low from reset, stream stopped
       mid-capture, ``mbist_done`` on its exact cycle in both)
   * - S4
     - No gap was specified between the last staggered shift edge and
       the capture pulse, so group-3 paths had 6.25 ns.
     - serious
     - The tester leaves one idle 25 ns period with ``scan_en`` settled
       before and after the capture pulse.
     - specification (Test modes); capture-mode timing in sign-off; the
       scan capture simulation of the final netlist (``make
       scan-capture``, seeds 1 to 4) applies the sequence
   * - S5
     - Logic between the last flop and the SRAM inputs (the accumulator
       adders) was seen by neither scan nor BIST.
     - serious
     - The SRAM wrappers fold every functional macro input into eight
       observation flops per port, clocked only in test modes.
     - scan capture simulation of the final netlist (``make
       scan-capture``, seeds 1 to 4, aligned and staggered), which
       compares every observation flop with the fold of the SRAM inputs
   * - S6
     - One stalled output cycle blocked the input for about eight
       cycles, halving throughput at one stall in 16.
     - serious
     - ``in_ready`` counts beats in flight, so each stalled cycle refuses
       exactly one beat.
     - bench ``stalls`` (isolated one-cycle stalls)

Release 1.1 review
------------------

Runs on the ECO layout are named in the run record of the clip flag ECO,
and the targeted mutants in the verification plan, section Release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The clear was planned on the toggle that carries tap writes and
       ``COMMIT``. The core side decodes every toggle without ``COMMIT``
       as a tap write, so a clear after a frozen tap write and a commit
       wrote that tap again, and a clear in the cycle of a tap update's
       own shadow write replaced it. A core register sampling the AXI
       write decode directly would also miss setup, since the inputs
       arrive 9.2 ns into the configuration cycle and the next core edge
       comes at 8.333 ns.
     - serious
     - The clear has its own toggle and 4-bit mask, registers of the
       configuration domain on the cfg clock of the cfg scan group. The
       core side compares the toggle with its own seen flop on every
       edge and takes the change once, on a realigned edge, with the cfg
       reset gating it.
     - bench ``clip`` (tap writes, ``COMMIT`` and a later clear with the
       taps read back; the clear storm, in which every pass must commit
       the taps of the pass without clears); bench ``clip_resets`` (cfg
       reset on the edge after a clear and on the clear's own edge);
       targeted mutants ``clear_on_tap_toggle``,
       ``clear_shares_tap_toggle`` and ``clear_taken_as_tap_write``
       caught; setup and hold of the paths between ``clk_cfg`` and
       ``clk_core`` in the final path reports of the ECO layout; the scan
       flush of the ECO netlist through the two changed chains
   * - C2
     - A clear by writing the whole word would lose a flag that a chain
       set between software's read and its write.
     - serious
     - ``CLIP`` is write-1-to-clear per chain, with ``wstrb[0]`` high;
       ``CTRL`` is unchanged.
     - bench ``clip`` (the value read written back after another chain
       clipped, the new flag kept; full-word writes of ones to ``CTRL``
       and other registers leave the flags; ``wstrb[0]`` low clears
       nothing); targeted mutants ``clear_ignores_mask`` and
       ``clear_ignores_wstrb`` caught
   * - C3
     - The tree builder made leaves of at most eight sinks within 60 um,
       and sign-off holds clock nets to the kit's fanout of 8. A new flop
       hung on the nearest leaf would break both.
     - serious
     - Each new flop joins a leaf with a free load within 60 um, or a new
       leaf buffer on that leaf's parent net, which must have a free load
       too. The buffers count among the added cells.
     - sign-off's electrical and clocks checks on ``eelpout_iqc_clip``;
       ``make eco-fanout``, which lists every touched net against its
       limit, and its bad case (a touched net given one sink over the
       limit) seen to fail
   * - C4
     - Release 1.0 answers DECERR at 0x02C from its write and read decode,
       so an ECO of the flags alone would leave ``CLIP`` unreachable.
     - serious
     - The ECO also changes the write response and the read data and
       response of word 11 at the D pins of the release 1.0 registers.
     - bench ``clip_resets`` (a read and writes of 0x02C in and out of a
       core reset); bench ``axi`` with 0x02C taken off the unmapped
       addresses; equivalence of the ECO layout to the patched RTL

Release 1.2 review
------------------

The first cut of the derivative's floorplan put three macros in each of
rows M1 and M2 and two in rows N and S. Runs on the derivative's layout
are named in the run record of the compact derivative.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The clock trunks met a closed centre. With ``fft_bank0`` over
       ``fft_bank1`` at the die centre, the group clock muxes at the
       region corners nearest the centre fell inside the macro stack, and
       a trunk from the south centre had to detour about 0.38 mm to a
       61 um corridor and back, since Metal5, the only layer over the
       macros, runs horizontally. Either place for the muxes gave clock
       paths of 2.9 to 3.6 mm against release 1.0's 2.6 mm. (This row
       first said that every picosecond of insertion delay also comes out
       of the east outputs' 4.33 ns. That was wrong: sign-off times the
       ports against the mean clock arrival at the block's registers
       (``-reference_pin`` after the tree), so only an output register
       clocked later than the mean loses time, by the difference. The
       release 1.2 run measured a port skew of 0.086 ns.)
     - serious
     - Rows N and S are full and rows M1 and M2 keep centre gaps that
       overlap by 823.6 um, so the muxes sit in the open centre as in
       release 1.0. The clock pins enter through the opening of row S,
       and a trial tree is built on the placed floorplan before the rows
       are accepted.
     - trial tree ``make compact-trial_cts`` on the placed floorplan
       (run *compact-fp1*); the clock report of the final layout
       (``make compact-clock-report``); sign-off's clocks check on
       ``eelpout_iqc_compact``
   * - D2
     - Two nearly full rows back to back leave about 121 um, some 500
       vertical tracks on Metal2 and Metal4, for everything that passes
       between the bands: the butterfly's ports, the tap writes, the
       analyzer control, the BIST ports, configuration registers, resets,
       scan and the clock trunks. One wider channel per row overlaps by
       the same width, and narrower halos add no track, since a halo only
       keeps cells out.
     - serious
     - The same change as D1 opens a corridor of 823.6 um between the
       bands. The openings of rows N (110.8 um) and S (145.8 um) carry
       only the AXI4-Lite, configuration clock and reset, test and BIST
       ports and the core and scan clocks. The implementation plan counts
       the signals through each opening against its tracks.
     - signals through the corridor and both openings on the routed
       layout (``make compact-openings``); the congestion map and the
       overflow of the last global route (``make compact-congestion``)
   * - D3
     - The block's 53% utilization cannot hold in the slot: at 53% the
       macros and the routed cells need a core of 3.93 mm2, more than the
       3.375 mm2 die, while the plan said both that the derivative keeps
       the block's limits and that utilization is not its target, and the
       floorplan check in CI holds utilization.
     - serious
     - The slot is the derivative's own requirement and its utilization
       (about 66%) follows from it. The block's levels keep 53%. The
       floorplan check holds each level to its own outline and
       utilization: the derivative to its slot of 2,250 x 1,500 um and at
       most 67%.
     - ``make check-floorplan`` on release 1.0's placed layout and
       ``make compact-check-floorplan`` on the derivative's, both in CI;
       the bad case ``make compact-check-floorplan-case`` (the placed
       derivative against the block's outline and settings fails on the
       die and on utilization)

Release 1.3 review
------------------

The plan of the speed grade ``eelpout_iqc_135`` was worked through
against the requirements and the released design. Runs on the grade are
named in the speed grade's run record.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R22
     - The cfg period was written as 14.815 ns against a core period of
       7.407 ns. The edges then drift apart by 1 ps per cycle: a core
       register launched at 14.814 ns is captured by a cfg edge at
       14.815 ns, every core-to-cfg path gets a setup requirement of
       1 ps, and the hold check moves to the previous cfg edge, where it
       hides a real hold fault.
     - high
     - ``clk_cfg`` is 14.814 ns, exactly twice 7.407 ns, in the locked
       limits, the functional constraints (from the make), the settings
       file, the design description, the sign-off configuration and the
       bench's ``+period_ns``.
     - ``make speed-check-periods`` (six sources, in CI) and its bad
       case ``make speed-check-periods-case`` (the description with
       14.815 ns fails); the setup and hold slack each way between
       ``clk_core`` and ``clk_cfg`` at both corners
       (``make speed-final-paths``); runs *ci-9cd14e2* and
       *release-1.3*
   * - R23
     - The plan's port budgets inside the block (4.1, 3.66 and 5.6 ns)
       left out the 250 and 500 ps uncertainties, and the release 1.2
       row D1 said that insertion delay comes out of the east outputs'
       budget.
     - low
     - The implementation plan gives the budgets less the uncertainty
       (3.86, 3.41 and 5.11 ns). Sign-off times the ports against the
       mean clock arrival, so only an output register later than the
       mean loses time; row D1 is corrected.
     - sign-off's port paths and port skew on the grade; the output
       registers against their clock's mean in the trial tree
       (``make speed-trial_cts``) and in the clock report
       (``make speed-clock-report``); run *release-1.3*
   * - R24
     - Utilization cannot stay at 53%: release 1.1 fills 52.9% of the
       block's core, pipelining for 135 MHz adds flops and faster repair
       adds area, and the plan gave no reason for the grade to differ.
       The power estimate scaled only the clock, and shift power was
       called unchanged although shift toggles every added flop.
     - medium
     - The outline is the grade's own requirement; its utilization
       follows from its cells, and the floorplan check holds it to the
       outline and to a 55% ceiling set from its first synthesis, with
       the deviation from 53% written down. Full-load power comes from
       the bench's workload run at 7.407 ns and shift power is measured
       again.
     - ``make speed-check-floorplan`` (in CI) and its bad case
       ``make speed-check-floorplan-case`` (the placed compact
       derivative fails the grade's die and ceiling); sign-off's power
       and ir checks on the grade; ``make speed-ir-shift`` with its
       case; runs *ci-9cd14e2* and *release-1.3*
   * - R25
     - The snapshot figure was unclear: the plan's budget is 4,976
       cycles while release 1.1's bench measures 4,800, and a deeper
       butterfly would add drain cycles per stage.
     - low
     - The limit stays 9,600 cycles. The grade keeps the butterfly and
       the statistics depths of release 1.1, so the FFT's drain and the
       count are unchanged, as the specification states, and the bench
       measures the count again at 7.407 ns.
     - bench ``workload`` at ``+period_ns=7.407`` (``FIGURE
       snapshot_cycles``), in sign-off's bench on the grade; runs
       *speed-bench* and *release-1.3*
   * - R26
     - A screen of 0.926 ns misses the cfg domain, whose period shrinks
       by 1.852 ns: a cfg register or AXI4-Lite port path with +1.2 ns
       at 60 MHz has -0.65 ns at 67.5 MHz, and the register file was not
       among the units to fix.
     - low
     - Core paths and paths between the domains are screened at
       0.926 ns, cfg and AXI4-Lite port paths at 1.852 ns, by timing
       release 1.1's routed database at the grade's periods. The
       register file's read address is now registered.
     - the screen table (``make speed-screen``, run *speed-screen*) in
       the speed grade's run record; the register file's comparison
       bench (``make speed-compare``) and its cases, in the grade's own
       checks of *release-1.3*
   * - R27
     - No check judged the power-recovery level's own targets: with the
       block's limits alone, a layout at 48.9 mW, 905,000 um2 and
       +0.03 ns of setup would still pass, and the shift power bound of
       31.7 mW lay below release 1.1's own 31.74 mW, which gates can only
       raise.
     - high
     - The level's locked limits add the goals ``power_mw`` at most
       45.0, ``setup_slack_ns`` at least 0.10 and ``cell_area_um2`` at
       most 901,323. Shift power is measured against 31.74 mW, with a
       rise explained by its cause, and the shift drop stays within 2%.
       Sign-off weighs an SRAM clock pin's enable states by the product
       of the separate enable duties, which undercounts the level's
       accesses, so the power goal is also held on the macros' clock
       pins weighed by their joint states.
     - sign-off's goals on ``eelpout_iqc_lp`` (run *release-1.4*);
       ``make lp-sram-energy`` and its case (release 1.1's run must fail
       the goal); ``make lp-ir-shift`` with its case
   * - R28
     - Downsizing to +0.10 ns on the flow's own timing misses sign-off:
       the flow was 0.12 ns kinder than sign-off on release 1.0 and the
       SRAM leads move by up to 0.12 ns between the extractions, so the
       accumulator's one-cycle write to ``B_DIN`` would end near
       -0.02 ns, and paths between the domains sized to +0.10 ns would
       bound the ``clk_cfg`` offset at 0.10 ns, below release 1.1's
       0.155 ns.
     - high
     - Downsizing (``repair_timing -recover_power``) stops at +0.22 ns
       on the flow's timing at global route, and the cells in the
       combinational cones at every SRAM pin and on either side of every
       ``clk_cfg`` register are held at their size. The sized layout is
       judged on sign-off's parasitics, and the level keeps release 1.1's
       offset.
     - sign-off's setup goal and clock report's SRAM leads (run
       *release-1.4*); ``make lp-final-paths`` (slack between
       ``clk_core`` and ``clk_cfg`` each way at both corners) and
       ``make lp-sram-paths``
   * - R29
     - Enabling the accumulator banks only in the statistics pass would
       starve the tap update, which reads all four banks over port A at
       each period end, so every tap step would use stale statistics.
     - medium
     - The memory enables keep following every reader. A read enable
       is high only with its memory enable and no write, a write enable
       only with its memory enable, and the BIST enables only while
       ``BIST_EN`` is high.
     - the locked bench's ``workload`` and ``stepmax`` runs on the
       level's RTL (``make lp-bench``) and final netlist (sign-off's
       gatesim, run *release-1.4*); ``make lp-compare-sram`` with its
       cases; the SRAM enable table in the power-recovery record
   * - R30
     - The module comparison could neither pass nor fail as written: a
       gated capture register holds ``buf_wdata`` while ``buf_we`` is
       low, so a correct copy mismatches on idle cycles, and a mutant
       that ties a new gate's enable high gives release 1.1's module
       exactly.
     - medium
     - Control outputs, valids and enables are compared on every cycle,
       each data output on the cycles on which its valid or enable is
       asserted, and a data output that is never compared fails the
       bench. An enable wider than planned is caught by its duty in the
       workload against the breakdown's estimate.
     - ``make lp-compare`` and ``make lp-compare-sram`` with their
       one-line mutant cases; ``make lp-gate-duty`` and its case (one
       enable held high)
   * - R31
     - The shift-mode proof left the reset ports free: in test mode they
       reach every flop's clear through the test muxes, so the prover
       could hold a reset low and the flops at 0, and the proof would
       fail on a correct netlist.
     - medium
     - The proof holds ``test_mode``, ``scan_en`` and both reset ports
       high, as the tester does while it shifts, and the integration
       notes state that condition.
     - ``make equiv-final-shift`` and its case of two swapped flops on
       release 1.0 and on the power-recovery level (``make
       lp-equiv-final-shift``), and from release 1.5 on the ECO level,
       the compact derivative and the speed grade (``make
       eco-equiv-final-shift``, ``compact-``, ``speed-``)
   * - R32
     - The test modes of releases 1.1, 1.2 and 1.3 were signed off
       against release 1.0's port groups: their configurations did not
       point the test-mode constraints at their own layout folder, so
       ``constraints/test_ports.sdc`` read ``build/layout/scan_groups.sdc``.
       The groups follow each level's placed flops; at release 1.4 the
       same fault put ``s_axi_rready`` in the wrong group and capture
       hold read -0.283 ns once the right groups were used (run *lp-d*).
     - high
     - Every configuration sets ``LAYOUT_DIR`` for shift and capture to
       the folder of its own final DEF. 1.2 and 1.3 were timed again in
       both test modes on their own groups; both passed, so neither
       needed an ECO for this finding. The ECO level's groups are worked
       out from its own database and compared with the file it copies
       from release 1.0. The integration notes list, for each level, the
       ports whose group differs from release 1.1's.
     - runs *groups-compact* and *groups-135* (``--only timing``, own
       groups); ``make check-mode-layouts`` and its case (the speed
       grade pointed at release 1.0's folder), in CI; ``make
       eco-port-groups`` and its case (``s_axi_rready`` moved); ``make
       port-groups`` in every level's own checks; the whole runs of
       *release-1.5*
   * - R33
     - The speed grade is sold as a drop-in for release 1.1 but allowed a
       ``clk_cfg`` edge only 0.075 ns early against release 1.1's
       0.155 ns, set by the fast-corner hold of one ``clk_cfg`` to
       ``clk_core`` path; a chip balanced for release 1.1 could fail hold
       with it.
     - medium
     - The grade is rebuilt with hold between the domains repaired to
       0.17 ns (``domain_hold_uncertainty``), as release 1.4 is, keeping
       its setup goal, insertion, cfg tree match, SRAM leads and power
       within 0.5 mW of release 1.3 (release 1.3.1).
     - ``make speed-final-paths`` on the parasitics of the grade's
       sign-off run (both corners, both directions), run *release-1.5*;
       the offset in the integration notes is taken from it
   * - R34
     - No level had run the kit's full DRC deck: every configuration set
       ``extra_rules = false``, as sign-off's release bars do above
       10,000 cells, so an error class of the deck was unchecked on every
       layout handed to chip integration.
     - medium
     - ``make extra-rules`` runs sign-off's drc check with the main and
       the extra rules on the final GDS of all five levels, each in its
       own folder, at every release. Density stays with the chip, which
       adds the fill.
     - runs *extra-1.0*, *extra-1.1*, *extra-1.2*, *extra-1.3.1* and
       *extra-1.4*, with their lines in the test-mode and rule deck
       record

Release 1.6 review
------------------

R35 was found in the run records of release 1.5. R36 to R40 were found
by working cases through the plan of the derivative ``eelpout_iqc_cap512``
against the requirements and the kit's SRAM abstracts and timing models.
The macro areas, the trial outline, the row gaps and band heights, the
pin sides, the capture macros' read timing (about 1.3 ns less than the
256x32 path), their hold tables (equal for both sizes, so the SRAM clock
lead carries over) and the tap positions were recomputed and found
correct. The leakage in the power estimate was wrong (one 512x32 leaks
as much as two 256x32), with no failing case at the ports, and the plan
now states it. 

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R35
     - The hand-off GDS does not repeat. The GDS merge writes the time
       of the run into the library and structure headers, so the
       extra-rule runs of release 1.5 judged working-tree GDS files
       whose checksums differ from the release clone's, although the
       final DEFs are identical. The GDS that was checked cannot be
       matched to the one delivered.
     - low
     - The merge writes no time stamps, so every level's final GDS
       repeats byte for byte from its final DEF, and every extra-rule
       run record names the checksum of the GDS it judged.
     - ``make gds-repeat`` (each level's final GDS merged again from its
       final DEF and compared by checksum) and its bad case ``make
       gds-repeat-case`` (two merges with time stamps must differ); the
       derivative's extra-rule run, whose record names the release
       clone's GDS checksum. Done: all six levels repeat and the case
       differs (make signoff of *release-1.6*); the derivative's GDS has
       sha256 ac191374ecd7821a in the working tree and the release
       clone, and *extra-1.6-cap512* names it (862 rules, no marker)
   * - R36
     - The die window was locked from release 1.1's cells. The
       derivative drops 128 read-data flops (8,128 um2), 32 observation
       flops, two collars and the repair buffers and ties at two
       macros' pins, so its cells come out 1 to 3% below 901,323 um2. A
       window of 3,995,000 to 4,005,000 um2 would hold it at 52.4 to
       52.8%, and above the smallest die at 53%.
     - medium
     - The outline is recomputed from the level's own first routed cells
       at 53% and then held by the floorplan settings and the floorplan
       check. The locked window is 3,920,000 to 4,005,000 um2.
     - ``make cap512-check-floorplan`` and its bad case ``make
       cap512-check-floorplan-case``; sign-off's ``die_area_um2`` goal
       on ``eelpout_iqc_cap512``. Done: the die is 2,437.5 x 1,625 um
       (3,960,938 um2) from the first routed cells of run
       *cap512-trial*, 53.1% with the kept layout's, and both checks
       pass
   * - R37
     - The plan gave two outcomes for a BIST request during a capture:
       its memories section waited for a snapshot boundary, while the
       derivative's section and the specification abandon the capture.
       It also placed the capture's last write on the first cycle of the
       run, where step 1 holds every enable low. A start at capture beat
       100 gives ``mbist_done`` about 5,700 cycles apart under the two
       readings.
     - medium
     - The plan follows the specification. The capture is abandoned,
       its last write falls in the drain before the hand-over, and
       ``mbist_done`` rises on the 10,249th edge, as in the block.
     - the locked bench's ``bist``, whose request during a capture is
       timed to the edge, and ``bist_mid`` (a request in a statistics
       pass), on the level's RTL (``make cap512-bench-run
       BENCH_RUN=bist`` and ``BENCH_RUN=bist_mid``) and on its final
       netlist (sign-off's gatesim). ``bist`` stops the stream before
       its request, so no capture write is in flight there; ``make
       cap512-bist-capture`` raises the request with writes in flight
       (RTL only) and sees them land before the hand-over, with five
       bad cases. Done
   * - R38
     - ``MBIST_STATUS`` no longer names one memory. With ``A_DOUT[5]``
       of ``cap_buf01`` stuck, reads in both halves fail and the
       register reads 003, where the same fault in the block's
       ``cap_buf0`` reads 001. A data-in, mask, column or control fault
       does the same.
     - medium-low
     - Bits 0 and 1 belong to ``cap_buf01`` and bits 2 and 3 to
       ``cap_buf23``, and a fault outside one half's rows sets both
       bits of its macro, as the specification and the integration
       notes state. The faults of one half are stuck cells.
     - sign-off's faults check on ``eelpout_iqc_cap512``, each fault
       run with ``make cap512-bench-run BENCH_RUN=bist``: stuck cells
       (001, 002, 004, 008), a stuck read-data bit of ``cap_buf23``
       (00C) and address bit 8 of ``cap_buf01`` (003). Done: 12 of 12
       faults in run *cap512-g*
   * - R39
     - The memory list of the specification (four 256x32 capture
       buffers, one per chain, ten macros) changed without a stated
       requirement, and the change shows at ``MBIST_STATUS``, in the
       sign-off faults and in the hand-off views.
     - medium-low
     - The level's own requirement is stated: release 1.1's function at
       the ports and registers, the memory organization free, and a
       smaller die. The specification and the integration notes list
       every departure from the block.
     - the specification, section Derivative with 512-word capture
       buffers, with its table of departures (written); the integration
       notes, section Release 1.6 (written)
   * - R40
     - The rebuild rule named release 1.3, which release 1.3.1 replaced
       with another final DEF, so a checksum comparison against
       release 1.3 fails by construction.
     - low
     - Releases 1.0, 1.1, 1.2, 1.3.1 and 1.4 rebuild their final DEFs
       identical to the checksums of their latest release.
     - the checksum comparison in the clean-clone ``make signoff``
       (``make def-checksums``) and its bad case. Done in
       *release-1.6*
