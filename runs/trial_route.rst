Trial global route
==================

We routed the trial clock tree's database globally to judge the
floorplan before the real clock trees are built. The RTL and scripts were
commit 0e84266 with a clean tree, at ``CONJ_TAPS`` = 3. The placed design
and the trial tree were built with

::

    make trial_cts SYNTH_DIR=build/route/synth LAYOUT_DIR=build/route/layout \
        LAYOUT_THREADS=8
    make placed SYNTH_DIR=build/route/synth LAYOUT_DIR=build/route/layout \
        LAYOUT_THREADS=8

A scratch script in ``build/route`` (not committed) then read
``trial_cts/trial_cts.odb`` with the slow-corner Liberty, set
``::clock_tree_built`` to 1 and read ``constraints/func.sdc``, so that
every clock is propagated. It set the global-route layer adjustments to
0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5 (Metal1 kept
the router's default of 0), routed globally on Metal1 to Metal5 with
congestion allowed and with no extra upper-layer tracks, estimated the
parasitics from the global routes and reported slack at the slow corner
in functional mode. Global routing took 1 s on 8 threads.

Results
-------

The main run is *trial-route*. The overflow is small and sits in one
place: 26 tracks on 21 gcell edges, counted against the adjusted
capacity, and the router found free tracks on each of those edges. No
part of the die is above 100% of what detailed routing can fill.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal1          439660         18905            4.30%             0 /  0 /  0
    Metal2          275312         83999           30.51%             0 /  2 / 20
    Metal3          471433        123674           26.23%             1 /  0 /  1
    Metal4          664812        116576           17.54%             0 /  1 /  5
    Metal5          987298        141113           14.29%             0 /  0 /  0
    Total          2838515        484267           17.06%             1 /  3 / 26

Every gcell of the congestion report lies at the north mouths of the two
row-M1 channels, next to ``fft_bank0``, between y = 1,051 and 1,073 um.
That is the top 13 um of row M1 and the first 9 um of band 1. The west
group runs from x = 878 to 914 um and the east group from 1,606 to
1,663 um, so every gcell is within 50 um of a side of ``fft_bank0``. The
router names (1,584, 1,066) to (1,613, 1,094) um as the tightest area,
at 90% of what detailed routing can fill, just above the macro's
north-east corner. Fifteen of the 16 listed gcells overflow vertically
(Metal2 and Metal4), with 17 tracks available against 18 to 20 used. The
gcells on the macro's own corners have 5 and 6 tracks. None of the listed
gcells lies in the row-N channels, the centre gaps of rows M2 and S, or
band 2.

The cause is the vertical wiring between band 1 and the centre gap of
row M2. The M2 gap (x = 696 to 1,824 um) lies below ``fft_bank0``, and
over the macros Metal2 and Metal4 are blocked. Wires from the middle of
band 1 to the gap therefore go down the inner side of each M1 channel,
where they meet the macro's own pins. Its 368 connected signal pins run
to within 2.3 um of its corners, with 56 of them within 100 um of each
side. The nets in the crowded gcells are ``fft_bank0`` read data, FFT
operands, statistics, BIST and analyzer-control nets, and leaf and
branch nets of the core and configuration trees. The channels also hold placed cells, at 49% of their
area against 39% for band 1 as a whole, and 52 to 58% in the first 40 um
of band 1 at their mouths.

.. list-table::
   :header-rows: 1

   * - figure
     - *trial-route*
   * - cells after the trial tree, and area
     - 894,115 um2 of cells, 52.0% with the macros
   * - trial tree, ``clk_core`` mean and latest insertion delay
     - 2.201 ns, 2.287 ns (limit 3.0 ns)
   * - trial tree, ``clk_cfg`` mean
     - 1.041 ns, 1.160 ns ahead of ``clk_core``
   * - global-route wirelength
     - 4,568,726 um, 60,172 nets
   * - overflow
     - 26 tracks on 21 edges (Metal2 20, Metal3 1, Metal4 5)
   * - setup WNS, TNS
     - +0.543 ns, 0 ns
   * - hold WNS, TNS, failing ends
     - -0.791 ns, -64.792 ns, 325
   * - slew and capacitance limits
     - no violations

The placed design of the same build, with ideal clocks and placement
parasitics, had a setup WNS of +0.578 ns and hold of -0.460 ns
(TNS -11.5 ns) over 57,323 cells of 857,616 um2 (51.1%).

The worst setup path is still in the corrector. It runs from
``u_corrector.stage3_taps[49]`` to ``u_corrector.g_product[1].shared[28]``,
with 7.05 ns of data path, and the capture clock arrives 0.23 ns before
the launch clock (1.978 ns against 2.210 ns of clock network delay). Next
come the statistics products (``u_stats.prod_ii[30]``, +0.654 ns) and
the ``acc_re`` port-A read registers (+0.734 ns).

Of the 325 hold misses, 322 are paths from ``clk_cfg`` registers to
``clk_core`` registers (289 at D pins, 33 at scan-data pins), and three
end at SRAM input pins. The worst is ``u_regs.avg_len_q[1]`` to a
scan-data pin of ``u_corrector.u_taps.g_shadow_chain[3]``:

::

    0.936    0.936   clock network delay (propagated)     clk_cfg launch
    2.218    2.218   clock network delay (propagated)     clk_core capture
   -0.238    2.031   library hold time
   -0.791   slack (VIOLATED)

These misses come from the trial tree, whose ``clk_cfg`` branch is
1.16 ns shorter than the core tree. The plan pads the ``clk_cfg`` tree to
within 0.1 ns of the core tree. The floorplan does not cause them.

Variants
--------

We ran two variants, each for a stated reason.

* *trial-route-m2*, signals on Metal2 to Metal5. These are the flow's own
  signal layers, and the platform's RC table gives Metal1 almost no
  capacitance, so wires routed on Metal1 are timed almost free. Overflow
  stayed about the same. The tightest area moved into the row-M2 centre
  gap, about 100 um west of ``acc_im``, at 99% but with no overflow.
  Setup came out 40 ps worse. We have not separated how much of that
  comes from the Metal1 capacitance and how much from the longer routes.
* *trial-route-blk*, soft placement blockages over both row-M1 channels,
  with placement, scan, legalization and the trial tree run again. We ran
  this because the cells in the channels could have been the cause. The
  channels emptied to 2 and 4% of their area, but overflow rose to
  35 tracks. It stayed at the north mouths and also appeared at the south
  mouths, in the 10 um gap between rows M1 and M2. The crowding therefore
  comes from the wires through the channels and not from the cells in
  them, and we keep the channels open to placement. This variant's hold
  figures come from a different placement, scan stitch and tree
  (``clk_core`` mean 2.006 ns, ``clk_cfg`` 0.916 ns ahead), so they
  say nothing about the blockages.

.. list-table::
   :header-rows: 1

   * - run
     - signal layers
     - placement
     - overflow, tracks on edges
     - Metal2 / Metal3 / Metal4
     - wirelength (um)
     - setup WNS (ns)
     - hold WNS / TNS (ns), ends
   * - *trial-route*
     - Metal1 to Metal5
     - flow
     - 26 on 21
     - 20 / 1 / 5
     - 4,568,726
     - +0.543
     - -0.791 / -64.792, 325
   * - *trial-route-m2*
     - Metal2 to Metal5
     - flow
     - 27 on 23
     - 15 / 7 / 5
     - 4,580,736
     - +0.503
     - -0.786 / -63.713, 318
   * - *trial-route-blk*
     - Metal1 to Metal5
     - channels blocked
     - 35 on 24
     - 29 / 2 / 4
     - 4,729,596
     - +0.574
     - -0.419 / -3.862, 29

Decision
--------

We keep the floorplan. The overflow is 26 tracks against the reduced
capacity, and detailed routing has free tracks on every one of those
edges. We would route signals on Metal2 to Metal5, as the flow's settings
already do, so that no signal wire is timed on Metal1's near-zero
capacitance. The weak place is the pair of M1 channel mouths beside
``fft_bank0``. The real trees, hold buffers and repair are expected to
add about 10% of cell area, and those mouths are where overflow will grow
first. If it does, the band-to-band wires need more vertical room at the
mouths, and that is a floorplan change, such as wider M1 channels at the
cost of outline, which we have not tried. Blocking placement in the
channels does not help (*trial-route-blk*).

Not run or not met
------------------

* No detailed routing, DRC, extraction or antenna check was run. The
  overflow and the slack rest on global routes and the platform's RC
  table.
* The router's own end-of-run checks ended every run as failed, on hold
  and on the untimed ends below.
* Hold fails: 325 ends, worst -0.791 ns, almost all from the trial
  tree's ``clk_cfg`` imbalance. No hold repair was run, and the fast
  corner, the shift and capture modes and the early SRAM clock branch
  were not checked.
* 52 ends are untimed. 42 of them are scan-data pins fed by the
  observation flops, whose clock is stopped in functional mode (these
  are also listed at the placed stage). The other 10 are AXI inputs
  ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``, ``s_axi_arprot`` and
  ``s_axi_awprot``, which the placed stage's report does not list. We
  did not look into why they appear.
* The congestion report lists 16 gcells for the router's 21 overflowing
  edges. We did not find where the other edges lie, but the tightest
  area that the router names is in the same place.
* The fanout section of the limit report listed no pins, and we did not
  check it further.
