Clock trees
===========

The trees were built by ``make cts`` and measured by ``make clock-report``
on the routed and extracted layout, one mode a session, at the slow
corner (1.08 V, 125 C). Latencies count from each clock's port. The run
is *route-5*, the layout of commit e56d45c at 8 layout threads on the
frozen outline, which sign-off run *signoff-5* passed. A second build of
the same scripts in another folder gave the same DEF, byte for byte.

Functional mode
---------------

::

    clk_core   registers  5760  mean 2.327  earliest 2.226  latest 2.456  spread 0.230  limit 3.0  met
    clk_cfg    registers   101  mean 2.323  earliest 2.302  latest 2.337  spread 0.035  limit 3.0  met
    clk_cfg mean minus clk_core mean -0.005  limit 0.10  met
    hold cells 198, 1665.6 um2, 0.19% of cell area, limit 8.0%  met

The spread of ``clk_core`` holds the padding of the group trees, which
differ by one pad buffer (about 0.1 ns) between the groups padded last
and the others. Hold cells are counted over all three modes, since hold
repair runs on every scene at once.

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead over the ``clk_core`` mean (ns), both ports
     - before the ECO
   * - ``acc_im``
     - 0.960
     - 
   * - ``acc_lo``
     - 0.938
     - 
   * - ``acc_re``
     - 0.939
     - 
   * - ``acc_up``
     - 0.967
     - 
   * - ``cap_buf0``
     - 0.933
     - 
   * - ``cap_buf1``
     - 0.969
     - 
   * - ``cap_buf2``
     - 0.979
     - 
   * - ``cap_buf3``
     - 0.919
     - 
   * - ``fft_bank0``
     - 0.948
     - 0.882
   * - ``fft_bank1``
     - 0.927
     - 

Routing left one lead outside its window. The ECO stage swapped the last
pad of ``fft_bank0`` for a ``buf_4`` (foreseen 0.950 ns, measured 0.948)
and rerouted the changed nets.

Shift mode
----------

::

    scan_clk0  registers  1505  mean 2.078  earliest 1.988  latest 2.164  spread 0.176  limit 3.0  met
    scan_clk1  registers  1505  mean 1.944  earliest 1.887  latest 2.038  spread 0.151  limit 3.0  met
    scan_clk2  registers  1505  mean 2.026  earliest 1.931  latest 2.161  spread 0.230  limit 3.0  met
    scan_clk3  registers  1506  mean 2.145  earliest 2.080  latest 2.263  spread 0.183  limit 3.0  met

The cfg padding now lies ahead of the cfg mux on each input, so in shift
mode the 101 configuration registers get ``scan_clk3`` with its own pads
and not with those of ``clk_cfg``. The shift stage's report shows the
step on placement estimates::

    before the cfg scan pad
    scan_clk3  registers  1506  mean 2.109  earliest 1.375  latest 2.213 ns
    after
    scan_clk3  registers  1506  mean 2.162  earliest 2.111  latest 2.214 ns

Hold between groups
-------------------

Worst hold slack (ns) from each launching group (row) to each capturing
group (column), from ``make final-paths`` on the parasitics of the sign-off
run of each layout. Inside a group the stagger plays no part. Between
groups the capture edge is at least 6.25 ns from the launch edge, so those
slacks are a quarter period or more.

.. list-table::
   :header-rows: 1

   * - corner, launch
     - ``scan_clk0``
     - ``scan_clk1``
     - ``scan_clk2``
     - ``scan_clk3``
   * - fast, ``scan_clk3``, *signoff-4* (cfg pads after the mux)
     - 19.306
     - 13.061
     - 6.499
     - 0.097
   * - fast, ``scan_clk3``, *signoff-5*
     - 18.970
     - 12.778
     - 6.471
     - 0.097
   * - slow, ``scan_clk3``, *signoff-4*
     - 20.145
     - 13.946
     - 6.947
     - 0.299
   * - slow, ``scan_clk3``, *signoff-5*
     - 19.350
     - 13.347
     - 6.908
     - 0.311

The whole tables of *signoff-5* are in the sign-off record. The worst
hold inside ``scan_clk3`` did not move (0.097 ns at the fast corner): it
is set by chain neighbours and SRAM observation flops, not by the cfg
registers. The rows of the other groups moved by at most 0.13 ns.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - *signoff-1*
     - *route-3*
     - *route-5*
   * - fanout of the ``clk_core`` port net
     - 11 (limit 8)
     - 1
     - 1
   * - ``scan_clk3`` latest, spread (ns)
     - 3.392, over the limit
     - 2.788, 0.668
     - 2.263, 0.183
   * - shift-mode port skew, worst group (ns)
     - 1.060 (limit 0.75)
     - 0.494 (*signoff-3*)
     - 0.108 (*signoff-5*)
   * - ``clk_cfg`` mean minus ``clk_core`` mean (ns)
     - 
     - -0.031
     - -0.005
   * - SRAM leads (ns)
     - worst 0.888 (``fft_bank0``)
     - 0.908 to 0.987
     - 0.919 to 0.979
   * - SRAM leads mended by the ECO
     - 
     - 6
     - 1
   * - hold cells, share of cell area
     - 0.81%
     - 0.44%
     - 0.19%

Trials that did not land
------------------------

*lead-trial* (commit c4b4dbc with a new stage between global and detailed
routing) set the SRAM leads on global-route parasitics, since those had
come within 0.04 ns of extraction on *route-3*, where placement estimates
were up to 0.1 ns off. It did not spare the ECO. The global route that
followed the edits moved the ``clk_core`` mean by 0.026 ns, the edits'
foreseen leads missed by up to 0.07 ns on the new routes, and extraction
then read every lead 0 to 0.055 ns lower than the global routes. Six
leads left the window (0.861 to 0.899 ns), as on *route-3*. The step was
never the limit: the ECO's candidates come within 0.01 ns of the centre
on extracted routes. The stage was taken out and the ECO stays.

The same run moved the ``clk_cfg`` padding ahead of the cfg mux alone. In
shift mode the cfg registers then came 0.75 ns early (``scan_clk3``
earliest 1.384 ns, spread 0.903), because the cfg tree below the mux is
that much shorter than a core group's. The scan clock's own pads on the
mux's other input followed.

*pad-trial* padded both inputs by trial sizes, each pad placed a little
further from the mux and legalized only at the end. Legalizing moved the
pads and lengthened their wires, so ``clk_cfg`` came 0.064 ns late on
estimates and 0.101 ns late on extracted routes, against the limit of
0.10 ns. In *route-5* the pads are placed beside the pin and each is
legalized before the next round measures the gap.

Not measured
------------

Capture mode shares the shift trees and was not reported separately.
Clock-pin slew is judged by sign-off only. The SRAM leads are checked at
the slow corner alone; the hold check of sign-off covers the fast one.
