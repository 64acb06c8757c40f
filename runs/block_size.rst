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

The count is 52% over the plan's figure. The breakdown by unit below
shows where it goes.

Because of the larger count, the trial outline of the plan (2,450 by
1,633 um) placed at 54.1% (run *placed3*), over the 53% target, and we
recomputed it from the placed area to 2,520 by 1,680 um (run *placed3b*,
51.1% placed). The implementation plan's Outline section gives the
arithmetic.

Breakdown by unit
-----------------

Run *unit-size-1* is ``make unit-size`` on a clean export of commit
1e4bcc0 (RTL frozen at e62a124, ``CONJ_TAPS`` = 3), with the final
netlist of the routed layout of commit a9cace2, the layout of sign-off
run *signoff-4*. It took 23 s. Its flat synthesis came out byte for byte
the same as the flow's (``build/synth/eelpout_iqc.v``), which this run
does not change.

The flat netlist keeps a hierarchical name only on its registers, clock
gates, macros and two reset multiplexers (6,141 of 50,033 cells), so its
gates cannot be counted by name. We therefore ran a second synthesis that
keeps every module, and tried three ways of doing so. Counts are logic
cells with buffers, ties and macros aside.

.. list-table::
   :header-rows: 1

   * - module borders
     - logic cells
     - against the flat 48,476
   * - kept, no optimization across them
     - 49,164
     - +688
   * - kept, each place built with the timing of the whole design
     - 49,356
     - +880
   * - optimized across, then the cells grouped into the modules
     - 48,476
     - 0

The first two were trial runs of a draft of the script. The third is the
committed one. Its cells other than buffers match the flat synthesis
master for master, which the script compares from the flat cell usage
report, and its 6,021 register names match the flat netlist's, which we
compared once by sorting both name lists. It adds 433 buffers at the
borders, which the count leaves out.

::

    logic_cells          48476    6021     701022.5
    flat_logic_cells   48476
    difference         0
    unlike_masters     0
    observation gates grouped under top_level: 76

The SRAM observation fold gates were grouped partly into the wrappers'
port modules and partly into the top level, so the script takes every gate
whose outputs reach only observation flops (494 cells with the 160 flops
and 20 clock gates). The port multiplexers at the top level and the
wrappers' enables are one row, since the grouping puts the same
multiplexers on either side of that border. The plan's Size section has
the table by unit and the cells that the layout adds:

::

    scan_flop             6021     382357.6
    clock_mux               15        299.4
    clock_tree            2261      41384.6
    hold_cell              453       4597.7
    repair_buffer         7913      59127.7
    tie                   1581      11474.3
    standard_cells       59954     901721.9
    scan_flop_extra       6021      87396.0

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - as built
   * - logic cells after synthesis
     - about 32,000
     - 48,476
   * - largest units
     - 
     - tap update 15,781, corrector 11,773, statistics 7,035, FFT 5,984
   * - standard cells in the layout, fillers aside
     - 
     - 59,954

The flow's own cell count report gives 48,486 logic cells, because it
counts the ten macros. Sign-off's size check and this record leave them
out.

The layout count reads the final netlist, not the database. The netlist
holds all 510,101 instances of the final DEF. Cells are classed by the
names that the flow and repair give them, and a cell that fits no class
stops the run. Three bad inputs were seen to do what they should:

* a final netlist with one remapped gate renamed stops the layout count
  (``cell strange12287 (sg13g2_o21ai_1) fits no class``, exit 1);
* a missing flat cell usage report stops the unit count (exit 1);
* a flat report with one gate count lowered by one gives
  ``difference 1`` and ``unlike_masters 1``.

Not done or not checked:

* The grouping into modules after optimization across the borders is the
  synthesis tool's own. Only the master counts and the register names
  were compared with the flat netlist, not each gate.
* The layout counts above are from the a9cace2 layout. On the closing
  layout of commit e56d45c (run *route-5*), with the cfg pads ahead of
  the cfg mux, the same script (run *unit-size-2*) classed every cell,
  including the new pad names, and gave 59,791 standard cells: 2,262
  clock tree cells, 224 hold cells and 8,011 repair buffers. The
  implementation plan, Size, gives that breakdown.
* Sharing the statistics multipliers, about 3,500 cells by estimate, is
  area recovery and stays open.
