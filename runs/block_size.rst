Block size and tap count
========================

The plan sizes the block at about 32,000 logic cells and leaves
``CONJ_TAPS`` (3 to 5) to be set after the first synthesis, to the value
that comes nearest that count. Counts are logic cells as sign-off's size
check counts them (buffers and ties aside), from ``make synth`` with the
slow-corner library and ``CONJ_TAPS`` on the make line.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - ``CONJ_TAPS``
     - logic cells
     - flops
   * - *placed-4* (first synthesis)
     - working tree at 0fc71fd, old tap update
     - 4
     - 46,539
     - 6,502
   * - *synth-taps3*
     - same
     - 3
     - 42,121
     - 5,709
   * - *synth3*
     - working tree at b3a3d6d, every unit present
     - 3
     - 48,576
     - 6,021
   * - *synth4*
     - same
     - 4
     - 53,527
     - 6,788
   * - *synth5*
     - same
     - 5
     - 58,781
     - 7,555

Each tap adds about 5,000 cells: three 12x16 products per tap in the
corrector, its history and its two tap banks per chain, and the working
taps of the update. Every setting lies above the planned 32,000, so we
set ``CONJ_TAPS`` to 3, the nearest, as the RTL default. The lock's
planned size for sign-off is 64,000 cells, and its size check allows 1.5
times that, so the block passes it at every setting.

The count is 52% over the plan's figure. The corrector at three taps is
about 11,800 cells, the FFT 6,100, the statistics 7,400 and the tap
update and analyzer control most of the rest. The plan assumed a smaller
update: the gradient form of the Tap update section needs the scaled
powers, two weighted products per pair and tap, a divider and 24-bit
working taps. Sharing the statistics multipliers over two cycles a pair
would save about 3,500 cells within the snapshot budget; we have not done
it, and list it as open.

Because of the larger count, the trial outline of the plan (2,450 by
1,633 um) placed at 54.1% (run *placed3*), over the 53% target, and we
recomputed it from the placed area to 2,520 by 1,680 um (run *placed3b*,
51.1% placed). The implementation plan's Outline section gives the
arithmetic.
