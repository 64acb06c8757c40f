Runs
====

One row per layout run that decided something. Timing is at the slow
corner in functional mode, before any clock tree, with ideal clocks.
Overflow and DRC count stay empty until routing exists.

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

The hold misses before the tree sit on the SRAM data and address pins,
which the early SRAM clock branch of the implementation plan is to cover.
The worst setup path of *placed3b* runs inside the corrector, from a
stage-3 tap register to a product register (7.32 ns of arrival).
