Test-mode sign-off and the full rule deck (release 1.5)
=======================================================

Release 1.5 corrects the released levels and adds no function (the
Eelpout-IQC implementation plan, section "Release 1.5: test-mode
sign-off and the full rule deck at every level", review findings R32 to
R34). This record gives the port groups that differed and the test-mode
timing before and after at each level, the speed grade's clock offset
before and after its rebuild as release 1.3.1, the shift-mode proofs,
and the runs of the kit's extra DRC rules.

Port groups
-----------

``constraints/test_ports.sdc`` times every port in shift and capture
against the scan clock of its group, from ``LAYOUT_DIR/scan_groups.sdc``,
and reads release 1.0's folder when ``LAYOUT_DIR`` is unset. Until this
release only the power-recovery level's configuration set it. Now every
configuration sets it for both test modes to the folder of its own final
DEF, and ``make check-mode-layouts`` (in CI) holds them to that; its
case, the speed grade's configuration pointed at ``build/layout``, fails
on both modes as it must::

    OK   mode layouts: 5 configurations, 0 faults
    OK   grade on release 1.0's groups: exit 1, shift and capture fail

The ECO level keeps release 1.0's placement and copies its groups file.
``make eco-port-groups`` works the groups out again from the ECO's own
final database (each port's group is the group holding most of the scan
flops it reaches, a flop's group its chain's in the committed chain
order, and a port that reaches no flop takes the group of its pin's
place from release 1.0's cuts) and compares them with that file. They
are equal; its case, the file with ``s_axi_rready`` moved to group 0,
fails on that port alone::

    scan flops: 6031 in the database, 6031 on the chains
    ports grouped by location, reaching no flop: 10 ({s_axi_araddr[0]} {s_axi_araddr[1]} {s_axi_arprot[0]} {s_axi_arprot[1]} {s_axi_arprot[2]} {s_axi_awaddr[0]} {s_axi_awaddr[1]} {s_axi_awprot[0]} {s_axi_awprot[1]} {s_axi_awprot[2]})
    compared with build/eco/layout/scan_groups.sdc: 191 ports, 0 differ
    OK   s_axi_rready moved: exit 1, s_axi_rready: group 3 in the database, 0 in the file

The same comparison (``make port-groups``) now runs in the own checks of
every level against its own file, and passed on all five final
databases (0 of 191 ports differ at each).

Against release 1.1's groups (``make port-group-table``, written to
``runs/port_groups.rst``):

.. include:: port_groups.rst

Release 1.0 and the ECO level share their groups. The derivative's and
the power-recovery level's differ because their flops sit in placements
of their own; the speed grade's because its placement is its own too,
though close to the block's.

Test-mode timing before and after
---------------------------------

Sign-off's timing checks of the derivative and of the speed grade as
released (release 1.3's layout) were run again with their own groups,
each in its own folder (``signoff run ... --only timing``, runs
*groups-compact* and *groups-135*, 2 cores each, at commit 6bfc4a3).
Both passed all 8 timing checks; the worst test-mode figures, against
those of the release runs on release 1.0's groups:

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - shift and capture setup, slow (ns)
     - shift and capture hold, fast (ns)
     - run
   * - 1.2 ``eelpout_iqc_compact``
     - release 1.0's
     - +5.914
     - +0.093
     - *release-1.2*
   * - 1.2 ``eelpout_iqc_compact``
     - its own
     - +5.851 (``rst_core_n`` to a tap-history clock gate's ``GATE``)
     - +0.093 (``scan_in[5]`` to ``u_tap_update.op_b3[10]``'s ``SCD``)
     - *groups-compact*
   * - 1.3 ``eelpout_iqc_135``
     - release 1.0's
     - +7.422
     - +0.071
     - *release-1.3*
   * - 1.3 ``eelpout_iqc_135``
     - its own
     - +7.422 (``rst_core_n`` to a tap-update clock gate's ``GATE``)
     - +0.071 (``in_valid`` to its input register)
     - *groups-135*

Neither level failed, so no ECO was needed for this finding. The
derivative's final DEF is unchanged and it stays release 1.2, with the
corrected run recorded beside it: of its recorded figures only the count
of endpoints under exceptions moved (16,949 to 15,960; the only port
exceptions in the test modes are the reset ports' maximum delay and
hold false path, and ``rst_core_n`` is among the ports whose group
changed; the count was not broken down further). Run
*compact-groups-record* (``--only timing --record``, commit bf80fd1)
wrote it to ``runs/signoff.csv``, commit 837adf8. The speed grade is
rebuilt for its clock offset (below) and so released again as 1.3.1;
its groups are unchanged by the rebuild (same ``scan_groups.sdc``).

The chip's test-mode timing must read each level's groups from that
level's hand-off SDC views, not from release 1.1's: in shift the four
scan clocks are 6.25 ns apart, so a port in another group is launched or
sampled a quarter or half period away from where release 1.1's views
put it, while in capture the four clocks pulse together and the
reference moves only by the difference between the group trees. The
integration notes state this with the table above.
