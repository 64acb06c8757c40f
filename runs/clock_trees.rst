Clock trees
===========

The trees were built by ``make cts`` and measured by ``make clock-report``
on the routed and extracted layout, one mode a session, at the slow
corner (1.08 V, 125 C). Latencies count from each clock's port. The run
is *route-2*, from commit 00f1663 with the default thread count; a second
build at four threads (*route-2b*) gave the same figures.

Functional mode
---------------

::

    clk_core   registers  5760  mean 2.325  earliest 2.187  latest 2.460  spread 0.273  limit 3.0  met
    clk_cfg    registers   101  mean 2.326  earliest 2.320  latest 2.342  spread 0.022  limit 3.0  met
    clk_cfg mean minus clk_core mean 0.001  limit 0.10  met
    hold cells 490, 4955.1 um2, 0.55% of cell area, limit 8.0%  met

The spread of ``clk_core`` holds the padding of the group trees, which
differ by one pad buffer (about 0.1 ns) between the groups padded last
and the others.

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead over the ``clk_core`` mean (ns), both ports
   * - ``acc_im``
     - 0.984
   * - ``acc_lo``
     - 0.948
   * - ``acc_re``
     - 0.957
   * - ``acc_up``
     - 0.980
   * - ``cap_buf0``
     - 0.968
   * - ``cap_buf1``
     - 0.930
   * - ``cap_buf2``
     - 0.974
   * - ``cap_buf3``
     - 0.937
   * - ``fft_bank0``
     - 0.945 (0.890 before the ECO)
   * - ``fft_bank1``
     - 0.974

Routing moved ``fft_bank0`` 0.053 ns later than the placement estimate,
out of its window. The ECO stage swapped one pad of its branch from
``buf_16`` to ``buf_4``, foreseen at 0.950 ns and measured at 0.945 ns
after the reroute.

Shift mode
----------

::

    scan_clk0  registers  1505  mean 2.097  earliest 2.013  latest 2.170  spread 0.157  limit 3.0  met
    scan_clk1  registers  1505  mean 1.993  earliest 1.949  latest 2.069  spread 0.120  limit 3.0  met
    scan_clk2  registers  1505  mean 2.023  earliest 1.922  latest 2.092  spread 0.170  limit 3.0  met
    scan_clk3  registers  1506  mean 2.220  earliest 2.119  latest 2.832  spread 0.713  limit 3.0  met

The late end of ``scan_clk3`` is the 101 configuration registers, which
keep their padding in shift mode. They lie 0.61 ns from the group's mean,
inside sign-off's port-skew bound of 0.75 ns for a block with macros.

Before and after
----------------

The first layout (sign-off run *signoff-1*) had the SRAM muxes on the
port nets, the register trees padded in whole rounds of four buffers and
the cfg mux on a scan trunk of its own. The clock report failed on it,
which shows the script rejecting a bad layout.

.. list-table::
   :header-rows: 1

   * - figure
     - *signoff-1*
     - *route-2*
   * - fanout of the ``clk_core`` port net
     - 11 (limit 8)
     - 1
   * - ``scan_clk3`` latest (ns)
     - 3.392, over the limit
     - 2.832
   * - shift-mode port skew, ``scan_clk3`` (ns)
     - 1.060 (limit 0.75)
     - within the limit (sign-off *signoff-2*)
   * - worst SRAM lead (ns)
     - 0.888 (``fft_bank0``)
     - 0.930 (``cap_buf1``)
   * - hold cells, share of cell area
     - 0.81%
     - 0.55%

Not measured
------------

Capture mode shares the shift trees and was not reported separately.
Clock-pin slew is judged by sign-off only. The SRAM leads are checked at
the slow corner alone; the hold check of sign-off covers the fast one.
