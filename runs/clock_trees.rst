Clock trees
===========

The trees were built by ``make cts`` and measured by ``make clock-report``
on the routed and extracted layout, one mode a session, at the slow
corner (1.08 V, 125 C). Latencies count from each clock's port. The run
is *route-3*, the frozen outline of commit 709bd92 built at the default
thread count, which sign-off run *signoff-3* passed. A build of the same
commit in a second folder (*route-3b*) gave the same ECO edits and
figures.

Functional mode
---------------

::

    clk_core   registers  5760  mean 2.408  earliest 2.303  latest 2.548  spread 0.245  limit 3.0  met
    clk_cfg    registers   101  mean 2.377  earliest 2.367  latest 2.390  spread 0.023  limit 3.0  met
    clk_cfg mean minus clk_core mean -0.031  limit 0.10  met
    hold cells 416, 4002.6 um2, 0.44% of cell area, limit 8.0%  met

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
     - 0.945
     - 1.047
   * - ``acc_lo``
     - 0.932
     - 1.016
   * - ``acc_re``
     - 0.986
     - 
   * - ``acc_up``
     - 0.949
     - 1.047
   * - ``cap_buf0``
     - 0.973
     - 
   * - ``cap_buf1``
     - 0.921
     - 0.997
   * - ``cap_buf2``
     - 0.952
     - 1.053
   * - ``cap_buf3``
     - 0.908
     - 
   * - ``fft_bank0``
     - 0.987
     - 
   * - ``fft_bank1``
     - 0.944
     - 1.048

On this outline routing moved five leads past 1.00 ns and one to within
5 ps of it. The ECO stage chose for each an added pad or another size of
its SRAM buffer by the change on placement estimates (foreseen 0.925 to
0.951 ns) and rerouted the changed nets; the measured leads are within
6 ps of the foreseen ones. On the earlier outline (*route-2*) the ECO had
one edit, ``fft_bank0`` from 0.890 to 0.945 ns.

Shift mode
----------

::

    scan_clk0  registers  1505  mean 2.056  earliest 1.965  latest 2.161  spread 0.196  limit 3.0  met
    scan_clk1  registers  1505  mean 1.942  earliest 1.888  latest 2.036  spread 0.149  limit 3.0  met
    scan_clk2  registers  1505  mean 2.057  earliest 1.965  latest 2.192  spread 0.227  limit 3.0  met
    scan_clk3  registers  1506  mean 2.224  earliest 2.120  latest 2.788  spread 0.668  limit 3.0  met

The late end of ``scan_clk3`` is the 101 configuration registers, which
keep their padding in shift mode. Sign-off's port skew is 0.494 ns,
inside its bound of 0.75 ns for a block with macros.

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
     - *route-3*
   * - fanout of the ``clk_core`` port net
     - 11 (limit 8)
     - 1
   * - ``scan_clk3`` latest (ns)
     - 3.392, over the limit
     - 2.788
   * - shift-mode port skew, ``scan_clk3`` (ns)
     - 1.060 (limit 0.75)
     - 0.494 (sign-off *signoff-3*)
   * - worst SRAM lead (ns)
     - 0.888 (``fft_bank0``)
     - 0.908 (``cap_buf3``)
   * - hold cells, share of cell area
     - 0.81%
     - 0.44%

Not measured
------------

Capture mode shares the shift trees and was not reported separately.
Clock-pin slew is judged by sign-off only. The SRAM leads are checked at
the slow corner alone; the hold check of sign-off covers the fast one.
