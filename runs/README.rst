Runs
====

One row per layout run that decided something. Timing is at the slow
corner in functional mode: before any clock tree with ideal clocks, and
from *route-2* on with the trees propagated, as sign-off times it (hold
then at the fast corner, over all three modes).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
     - record
   * - *placed-4*
     - 0fc71fd and working tree, ``CONJ_TAPS`` = 4
     - detailed placement
     - +0.537
     - 0
     - -0.481
     - 
     - 
     - 867,519
     - 54.4% (die 2,450 x 1,633)
     - Placement flow trials
   * - *placed3*
     - b3a3d6d working tree, ``CONJ_TAPS`` = 3
     - detailed placement
     - +0.744
     - 0
     - -0.495
     - 
     - 
     - 856,388
     - 54.1% (die 2,450 x 1,633)
     - Block size and tap count
   * - *placed3b*
     - same, die 2,520 x 1,680
     - detailed placement
     - +0.399
     - 0
     - -0.527
     - 
     - 
     - 855,949
     - 51.1%
     - Block size and tap count
   * - *ci-74eb789*
     - 74eb789, clean checkout
     - detailed placement, equivalence, early sign-off
     - +0.399
     - 0
     - -0.527
     - 
     - 
     - 855,949
     - 51.1%
     - CI checks
   * - *ci-0e84266*
     - 0e84266, clean checkout
     - detailed placement, equivalence, early sign-off
     - +0.578
     - 0
     - -0.460
     - 
     - 
     - 857,616
     - 51.1%
     - CI checks
   * - *trial-cts-3*
     - 74eb789
     - trial clock tree on the placed layout
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - this table: ``clk_core`` 2.065 ns mean, 2.107 ns latest;
       ``clk_cfg`` 1.127 ns mean
   * - *trial-route*
     - 0e84266
     - global route on the trial clock tree, Metal1 to Metal5
     - +0.543
     - 0
     - -0.791
     - 26 tracks on 21 edges
     - 
     - 894,115
     - 52.0%
     - Trial global route (propagated trial tree, global-route
       parasitics)

   * - *signoff-1*
     - 72e3c97
     - routed, GDS, whole sign-off
     - +0.244
     - 0
     - +0.076
     - none
     - 0
     - 909,657
     - 52.4%
     - Whole sign-off runs (SIGNOFF FAIL on structure, crossings,
       electrical, clocks)
   * - *route-2*
     - 00f1663
     - routed, ECO, GDS
     - +0.781 (global route)
     - 0
     - +0.078 (global route)
     - none (52 tracks on 42 edges over the reduced capacity, all with free tracks)
     - 0
     - 905,464
     - 52.3%
     - Clock trees
   * - *signoff-2*
     - 00f1663, configuration of 6bdc52e
     - whole sign-off of *route-2*
     - +0.539
     - 0
     - +0.071
     - none
     - 0
     - 905,464
     - 52.3%
     - Whole sign-off runs (SIGNOFF PASS)

   * - *route-3*
     - 709bd92
     - routed, ECO, GDS, on the frozen outline
     - +0.488 (global route)
     - 0
     - +0.092 (global route)
     - none (118 tracks on 97 edges over the reduced capacity, all with
       free tracks)
     - 0
     - 901,947
     - 53.0% (die 2,500 x 1,667)
     - Clock trees
   * - *signoff-3*
     - 709bd92, configuration of 6bdc52e
     - whole sign-off of *route-3*
     - +0.435
     - 0
     - +0.058
     - none
     - 0
     - 901,947
     - 53.0%
     - Whole sign-off runs (SIGNOFF PASS)

   * - *lead-trial*
     - c4b4dbc with an SRAM lead stage on global routes
     - routed, ECO, GDS
     - +0.636 (global route)
     - 0
     - +0.057 (global route)
     - 
     - 0
     - 903,415
     - 
     - Clock trees (did not land: six leads still left the window)
   * - *pad-trial*
     - working tree after c4b4dbc, cfg pads legalized at the end
     - routed, ECO, GDS
     - +0.756 (global route)
     - 0
     - +0.089 (global route)
     - 
     - 0
     - 899,933
     - 
     - Clock trees (cfg minus core 0.101 ns, over its limit)
   * - *route-5*
     - e56d45c
     - routed, ECO, GDS
     - +0.532 (global route)
     - 0
     - +0.078 (global route)
     - none (115 markers over the reduced capacity, detailed routing
       clean)
     - 0
     - 899,953
     - 53.0%
     - Clock trees
   * - *signoff-5*
     - layout of e56d45c, clone of 3ff95bc
     - whole sign-off of *route-5*
     - +0.410
     - 0
     - +0.022
     - none
     - 0
     - 899,953
     - 53.0%
     - Whole sign-off runs (SIGNOFF PASS)
   * - *signoff-6*
     - 69c90e1, layout of e56d45c
     - ``make signoff`` on *route-5*
     - +0.410
     - 0
     - +0.022
     - none
     - 0
     - 899,953
     - 53.0%
     - Whole sign-off runs (SIGNOFF PASS)
   * - *release-1.0*
     - ea14149, clean clone
     - ``make signoff`` from synthesis, layout identical to *route-5*
     - +0.410
     - 0
     - +0.022
     - none
     - 0
     - 899,953
     - 53.0%
     - Whole sign-off runs (SIGNOFF PASS, 32.8 minutes)
   * - *release-1.0-bars*
     - ea14149, same clone and layout
     - ``signoff run --release``
     - +0.410
     - 0
     - +0.022
     - none
     - 0
     - 899,953
     - 53.0%
     - Whole sign-off runs (SIGNOFF PASS with the release bars)
   * - *clip-try1*
     - 9538282 (first ECO layout)
     - ECO stages to GDS, ``--only`` logic, timing and layout checks of
       ``eelpout_iqc_clip``
     - +0.411
     - 0
     - +0.022
     - none
     - 0
     - 901,307
     - 53.0%
     - Clip flag ECO (structure, crossings, equivalence and frozen could
       not read the netlist: a gate and its net shared a name)
   * - *clip-try2*, *clip-try3*
     - 1b4c185
     - ECO layout, ``--only`` every check but the bench and record
     - +0.411
     - 0
     - +0.022
     - none
     - 0
     - 901,307
     - 53.0%
     - Clip flag ECO (all passed; 0.053 ns of hold on the clear toggle's
       link, mended by a delay cell in 7ccd554)
   * - *release-1.1-block*
     - b41a8dc (release-1.1), clean clone
     - ``make signoff``, release 1.0 level, layout identical to
       *release-1.0*
     - +0.410
     - 0
     - +0.022
     - none
     - 0
     - 899,953
     - 53.0%
     - Whole sign-off runs (SIGNOFF PASS)
   * - *release-1.1*
     - b41a8dc (release-1.1), same clone
     - ``make signoff``, ECO level ``eelpout_iqc_clip``
     - +0.411
     - 0
     - +0.022
     - none
     - 0
     - 901,323
     - 53.0%
     - Clip flag ECO; Whole sign-off runs (SIGNOFF PASS, 65.7 minutes for
       both levels)
   * - *release-1.1-bars*
     - b41a8dc (release-1.1), same clone and layout
     - ``signoff run --release`` of ``eelpout_iqc_clip``
     - +0.411
     - 0
     - +0.022
     - none
     - 0
     - 901,323
     - 53.0%
     - Whole sign-off runs (SIGNOFF PASS with the release bars)
   * - *compact-fp1*
     - 99ccf25
     - derivative, the plan's rows: detailed route; sign-off
       ``--only timing,electrical,layout,ir,clocks`` (*compact-try1*)
     - +0.568
     - 0
     - +0.010
     - 9 gcells, excess 10
     - 0
     - 904,992
     - 66.0% (die 2,250 x 1,500)
     - Compact derivative
   * - *compact-fp1b*
     - e3a9eb2
     - fp1 with a hold margin of 0.10 ns: detailed route; whole
       sign-off *compact-try2* (31 passed, ``record`` failed: no rows
       yet)
     - +0.751
     - 0
     - +0.073
     - 8 gcells, excess 9
     - 0
     - 903,736
     - 65.9%
     - Compact derivative
   * - *compact-fp1c*
     - e3a9eb2 with a changed copy of the settings
     - fp1b with a partial blockage over the channel: global route
       (flow's timing)
     - +0.794
     - 
     - +0.078
     - 12 gcells, excess 13
     - 
     - 902,601
     - 
     - Compact derivative (dropped)
   * - *compact-fp2*
     - e3a9eb2 and working tree, changed copy of the settings
     - openings at the corridor's west end: global route (flow's timing)
     - +0.701
     - 
     - +0.099
     - 3 gcells, excess 3
     - 
     - 903,622
     - 
     - Compact derivative (dropped)
   * - *compact-fp3*
     - e3a9eb2 and working tree, changed copy of the settings
     - row M1 swapped: global route (flow's timing)
     - +0.815
     - 
     - +0.101
     - 2 gcells, excess 2
     - 
     - 903,493
     - 
     - Compact derivative (dropped)
   * - *compact-fp4*
     - d9a2981
     - ``fft_bank0`` in row N: detailed route; whole sign-off
       *compact-try3*
     - +0.792
     - 0
     - +0.047
     - none
     - 0
     - 910,157
     - 66.1%
     - Compact derivative (kept)
   * - *release-1.2-block*
     - a197e46, clean clone
     - ``make signoff``, release 1.0 level, layout identical to
       *release-1.0*
     - +0.410
     - 0
     - +0.022
     - none
     - 0
     - 899,953
     - 53.0%
     - Whole sign-off runs (SIGNOFF PASS)
   * - *release-1.2-clip*
     - a197e46, same clone
     - ``make signoff``, ECO level, layout identical to *release-1.1*
     - +0.411
     - 0
     - +0.022
     - none
     - 0
     - 901,323
     - 53.0%
     - Whole sign-off runs (SIGNOFF PASS)
   * - *release-1.2*
     - a197e46, same clone
     - ``make signoff``, compact derivative, layout identical to
       *compact-fp4*
     - +0.792
     - 0
     - +0.047
     - none
     - 0
     - 910,157
     - 66.1% (die 2,250 x 1,500)
     - Compact derivative; Whole sign-off runs (SIGNOFF PASS, 94.4
       minutes for the three levels)
   * - *release-1.2-bars*
     - a197e46, same clone and layout
     - ``signoff run --release`` of ``eelpout_iqc_compact``
     - +0.792
     - 0
     - +0.047
     - none
     - 0
     - 910,157
     - 66.1%
     - Whole sign-off runs (SIGNOFF PASS with the release bars)
   * - *speed-screen*
     - a197e46, clean clone: release 1.1's routed database; commit
       d061800 for the screen
     - release 1.1 timed at 7.407 / 14.814 ns (slow, func, sign-off's
       parasitics)
     - -0.500
     - 
     - 
     - 
     - 
     - 901,323
     - 53.0%
     - Speed grade (148 failing endpoints)
   * - *speed-try0*
     - 88e49b2 and working tree, release 1.1's RTL at the grade's
       periods
     - GDS; sign-off's timing checks
     - +0.161
     - 0
     - -0.080 (capture)
     - 
     - 
     - 
     - 
     - Speed grade (not kept: a port buffer removed, hold missed)
   * - *speed-try1*
     - d061800, the grade's RTL
     - GDS; own checks; whole sign-off run (30 passed, views and record
       not yet committed)
     - +0.189
     - 0
     - +0.054
     - none
     - 0
     - 912,840
     - 53.3% (52.1% placed)
     - Speed grade (kept)
   * - *release-1.3-block*
     - 9cd14e2, clean clone
     - ``make signoff``, release 1.0 level, layout identical to the
       release 1.2 commit's
     - +0.410
     - 0
     - +0.022
     - none
     - 0
     - 899,953
     - 53.0%
     - Whole sign-off runs (SIGNOFF PASS)
   * - *release-1.3-clip*
     - 9cd14e2, same clone
     - ``make signoff``, ECO level, layout identical to the release 1.2
       commit's
     - +0.411
     - 0
     - +0.022
     - none
     - 0
     - 901,323
     - 53.0%
     - Whole sign-off runs (SIGNOFF PASS)
   * - *release-1.3-compact*
     - 9cd14e2, same clone
     - ``make signoff``, compact derivative, layout identical to the
       release 1.2 commit's
     - +0.792
     - 0
     - +0.047
     - none
     - 0
     - 910,157
     - 66.1% (die 2,250 x 1,500)
     - Whole sign-off runs (SIGNOFF PASS)
   * - *release-1.3*
     - 9cd14e2, same clone
     - ``make signoff``, speed grade, layout identical to *speed-try1*
     - +0.189
     - 0
     - +0.054
     - none
     - 0
     - 912,840
     - 53.3%
     - Speed grade; Whole sign-off runs (SIGNOFF PASS, 124.5 minutes for
       the four levels)
   * - *release-1.3-bars*
     - 9cd14e2, same clone and layout
     - ``signoff run --release`` of ``eelpout_iqc_135``
     - +0.189
     - 0
     - +0.054
     - none
     - 0
     - 912,840
     - 53.3%
     - Whole sign-off runs (SIGNOFF PASS with the release bars)
   * - *power-1.1*
     - 48edf8f, release 1.1's final layout
     - sign-off's power and drop checks: 50.05 mW
     - 
     - 
     - 
     - 
     - 
     - 901,323
     - 53.0%
     - Power recovery (the breakdown)
   * - *lp-a*
     - f118755 and working tree, SRAM read and write enables
     - clock balance stage failed: one SRAM lead 1 ps over the window
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Power recovery
   * - *lp-b*
     - f118755 and working tree, SRAM enables, leaf diameter 100 um
     - GDS; power 41.74 mW, 49.49 mW by joint states
     - 
     - 
     - 
     - 
     - 
     - 899,458 (global route)
     - 
     - Power recovery
   * - *lp-c*
     - working tree, clock gates, data gating, recovery to +0.22 ns
     - GDS; power 34.96 mW, 42.72 mW by joint states
     - +0.303 (global route)
     - 
     - 
     - 
     - 0
     - 894,427 (global route)
     - 
     - Power recovery
   * - *lp-d*
     - working tree, ties shared after the last repair
     - GDS; sign-off's layout and timing checks: slew and capture hold failed
     - +0.205
     - 0
     - -0.283 (capture)
     - none
     - 0
     - 882,580
     - 52.5%
     - Power recovery (not kept)
   * - *lp-e*
     - working tree, sizing guard at ports, test modes on the level's groups
     - GDS; same checks: slew failed
     - +0.241
     - 0
     - +0.036
     - none
     - 0
     - 883,800
     - 52.5%
     - Power recovery (not kept)
   * - *lp-f*
     - working tree, test-mode slew margin
     - GDS; own checks: scan capture failed on the gated write enables
     - 
     - 
     - 
     - none
     - 0
     - 
     - 
     - Power recovery (not kept)
   * - *lp-g*
     - 039625e and working tree, write enables the ports' own
     - GDS; sign-off's layout and timing checks; own checks (shift proof awaiting views)
     - +0.328
     - 0
     - +0.037
     - none
     - 0
     - 884,780
     - 52.6%
     - Power recovery (clk_cfg early edge 0.151 ns)
   * - *lp-h*
     - working tree of e099483, hold between the domains repaired with 0.17 ns
     - GDS; sign-off's layout and timing checks; own checks
     - +0.217
     - 0
     - +0.040
     - none
     - 0
     - 886,990
     - 52.6%
     - Power recovery (kept)
   * - *lp-try*
     - f14a2f6 tree, layout of lp-h
     - whole sign-off run: 31 passed, record failed (no rows yet)
     - +0.217
     - 0
     - +0.040
     - none
     - 0
     - 886,986
     - 52.6%
     - Power recovery
   * - *release-1.4-block*
     - f14a2f6, clean clone
     - ``make signoff``, release 1.0 level, layout identical to release 1.3's
     - +0.410
     - 0
     - +0.022
     - none
     - 0
     - 899,953
     - 53.0%
     - Whole sign-off runs (SIGNOFF PASS)
   * - *release-1.4-clip*
     - f14a2f6, same clone
     - ``make signoff``, ECO level, layout identical to release 1.3's
     - +0.411
     - 0
     - +0.022
     - none
     - 0
     - 901,323
     - 53.0%
     - Whole sign-off runs (SIGNOFF PASS)
   * - *release-1.4-compact*
     - f14a2f6, same clone
     - ``make signoff``, compact derivative, layout identical to release 1.3's
     - +0.792
     - 0
     - +0.047
     - none
     - 0
     - 910,157
     - 66.1% (die 2,250 x 1,500)
     - Whole sign-off runs (SIGNOFF PASS)
   * - *release-1.4-135*
     - f14a2f6, same clone
     - ``make signoff``, speed grade, layout identical to release 1.3's
     - +0.189
     - 0
     - +0.054
     - none
     - 0
     - 912,836
     - 53.3%
     - Whole sign-off runs (SIGNOFF PASS)
   * - *release-1.4*
     - f14a2f6, same clone
     - ``make signoff``, power-recovery level, layout identical to *lp-h*, with ``--record``
     - +0.217
     - 0
     - +0.040
     - none
     - 0
     - 886,986
     - 52.6%
     - Power recovery; Whole sign-off runs (SIGNOFF PASS, 148 minutes for the five levels)
   * - *release-1.4-bars*
     - f14a2f6, same clone and layout
     - ``signoff run --release`` of ``eelpout_iqc_lp``
     - +0.217
     - 0
     - +0.040
     - none
     - 0
     - 886,986
     - 52.6%
     - Whole sign-off runs (SIGNOFF PASS with the release bars)
   * - *speed131*
     - bf80fd1, working tree
     - final layout of the speed grade 1.3.1 (hold between the domains repaired to 0.17 ns)
     - +0.131 (flow, after repair)
     - 
     - +0.101 (flow, fast)
     - none
     - 0
     - 
     - 
     - Test-mode sign-off and the full rule deck
   * - *release-1.5*
     - 699b71e, clean clone
     - ``make signoff`` of all five levels (test modes on their own groups), the grade 1.3.1 with ``--record``
     - +0.244
     - 0
     - +0.048
     - none
     - 0
     - 914,414
     - 53.3%
     - Test-mode sign-off and the full rule deck; Whole sign-off runs (SIGNOFF PASS, 153 minutes for the five levels)
   * - *release-1.3.1-bars*
     - 699b71e, same clone and layout
     - ``signoff run --release`` of ``eelpout_iqc_135``
     - +0.244
     - 0
     - +0.048
     - none
     - 0
     - 914,414
     - 53.3%
     - Whole sign-off runs (SIGNOFF PASS with the release bars)
   * - *cap512-trial*
     - 274828f working tree, trial die 2,450 x 1,633 um
     - final layout of the 512-word derivative
     - +0.244 (placed); +0.501 (flow, after repair)
     - 0
     - +0.080 (flow, fast)
     - none (1 gcell edge one track over the adjusted capacity)
     - 0
     - 883,168
     - 52.6%
     - 512-word derivative (outline)
   * - *cap512-c*
     - 95c3bf2, die 2,437.5 x 1,625 um
     - whole sign-off run without the record
     - +0.269
     - 0
     - +0.093
     - none
     - 0
     - 883,958
     - 53.1%
     - 512-word derivative (acc_up's SRAM lead 0.894 ns)
   * - *cap512-e*
     - 95c3bf2 working tree, SRAM lead guard 0.05 ns
     - final layout
     - +0.707 (flow, after repair)
     - 0
     - +0.068 (flow, fast)
     - none
     - 0
     - 883,542
     - 53.1%
     - 512-word derivative (three leads under the window; dropped)
   * - *cap512-g*
     - b5bb3b0 working tree (layout *cap512-f*)
     - whole sign-off run without the record
     - +0.269
     - 0
     - +0.093
     - none
     - 0
     - 883,932
     - 53.1%
     - 512-word derivative (leads 0.907 to 0.970 ns)
   * - *release-1.6*
     - 2229875, clean clone (layouts built at b5bb3b0)
     - ``make signoff`` of all six levels, the derivative with ``--record``
     - +0.269
     - 0
     - +0.093
     - none
     - 0
     - 883,932
     - 53.1%
     - Whole sign-off runs; 512-word derivative
   * - *release-1.6-cap512-bars*
     - 2229875, same clone and layout
     - ``signoff run --release`` of ``eelpout_iqc_cap512``
     - +0.269
     - 0
     - +0.093
     - none
     - 0
     - 883,932
     - 53.1%
     - Whole sign-off runs (SIGNOFF PASS with the release bars)
   * - *extra-cap512-wt*
     - b5bb3b0 working tree (layout *cap512-f*)
     - ``make extra-rules`` on the derivative, GDS sha256 ac191374ecd7821a
     -
     -
     -
     -
     - 0 markers, 862 rules
     -
     -
     - 512-word derivative (reproducible GDS)
   * - *extra-1.6-cap512*
     - 2229875, release clone
     - ``make extra-rules`` on the derivative, GDS sha256 ac191374ecd7821a
     -
     -
     -
     -
     - 0 markers, 862 rules
     -
     -
     - 512-word derivative (reproducible GDS)

The hold misses before the tree sit on the SRAM data and address pins,
which the early SRAM clock branch of the implementation plan is to cover.
The worst setup path of *placed3b* runs inside the corrector, from a
stage-3 tap register to a product register (7.32 ns of arrival).
