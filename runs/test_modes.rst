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

Clock offset of the speed grade (release 1.3.1)
-----------------------------------------------

Release 1.3 repaired hold between ``clk_core`` and ``clk_cfg`` to the
SDC's 0.05 ns, and its worst ``clk_cfg`` to ``clk_core`` path kept
0.075 ns of hold at the fast corner, so a ``clk_cfg`` edge could come
only 0.075 ns early at the port against release 1.1's 0.155 ns. The
grade now sets ``domain_hold_uncertainty`` to 0.17 ns in
``flow/speed.tcl`` (commit bf80fd1), as the power-recovery level does:
the tree step's and global route's hold repair use 0.17 ns between the
two clocks in both directions, and nothing else changes. The placement
and scan groups came out the same; hold repair after the tree added
196 um2 (1,281 um2 against 1,085 um2 in the flow's own report), and the
routed layout holds 317 hold cells (0.36% of cell area) against 225
(0.25%).

The worst slack each way between the domains, from ``make
speed-final-paths`` on the parasitics of the grade's sign-off run
(release 1.3: *release-1.3*; release 1.3.1: *release-1.5*, equal to *speed131-a*'s):

.. list-table::
   :header-rows: 1

   * - launch to capture
     - corner
     - setup 1.3 (ns)
     - hold 1.3 (ns)
     - setup 1.3.1 (ns)
     - hold 1.3.1 (ns)
   * - ``clk_core`` to ``clk_cfg``
     - slow
     - 2.192
     - 0.420
     - 2.027
     - 0.631
   * - ``clk_cfg`` to ``clk_core``
     - slow
     - 0.549
     - 0.380
     - 0.353
     - 0.807
   * - ``clk_core`` to ``clk_cfg``
     - fast
     - 5.186
     - 0.158
     - 5.224
     - 0.233
   * - ``clk_cfg`` to ``clk_core``
     - fast
     - 4.560
     - 0.075
     - 4.460
     - 0.256

So a ``clk_cfg`` edge may now come up to 0.256 ns early (the hold of
``clk_cfg`` to ``clk_core`` at the fast corner) and 0.233 ns late (the
hold of ``clk_core`` to ``clk_cfg``), against the 0.155 and 0.104 ns
that release 1.1 allows; the setup slacks (0.353 ns at least, slow)
leave more room in both directions. The added delay cost the
``clk_cfg`` to ``clk_core`` setup 0.196 ns, as the plan foresaw, and the
grade's own setup figures are below. The compact derivative keeps its
stated offset (0.139 ns early, 0.122 ns late), since its slot has a
divider of its own.

Shift-mode proofs
-----------------

The proof of release 1.4 (``make equiv-final-shift``: ``test_mode``,
``scan_en`` and both reset ports held high, the final netlist against a
shift register generated from the committed chain order, registers
paired by name, the memories cut out) and its case (chain 2's flops 17
and 401 swapped in the generated order, which must fail) now run in the
own checks of the ECO level, the derivative and the grade too. On their
final netlists in the release clone (*release-1.5*'s own checks):

::

    == eco-equiv-final-shift
    equiv pairs: 6031 registers paired by name, 0 by behaviour; without partner 0 of the reference, 108 of the netlist (108 clock gates opened)
    == eco-equiv-final-shift-case
    OK   swap 2:17:401: not equivalent, Found difference for PO: dut.u_corrector.stage3_window[9]$_DFF_P_:data
    == compact-equiv-final-shift
    equiv pairs: 6031 registers paired by name, 0 by behaviour; without partner 0 of the reference, 108 of the netlist (108 clock gates opened)
    == compact-equiv-final-shift-case
    OK   swap 2:17:401: not equivalent, Found difference for PO: dut.u_corrector.g_history[3].value[22]$_DFF_PN0_:data
    == speed-equiv-final-shift
    equiv pairs: 6158 registers paired by name, 0 by behaviour; without partner 0 of the reference, 108 of the netlist (108 clock gates opened)
    == speed-equiv-final-shift-case
    OK   swap 2:17:401: not equivalent, Found difference for PO: dut.u_corrector.stage3_d_difference[10]$_DFF_P_:data

Each proof's verdict line reads EQUIVALENT under ``scan_en=1,
test_mode=1, rst_core_n=1, rst_cfg_n=1``; the 108 netlist registers
without a partner are the clock gates' latches, which the proof opens.
Release 1.0 and the power-recovery level ran it as before (6,021 and
6,031 registers paired, their cases not equivalent).

The proofs run in seconds; the pairing by name is what catches the
swapped order, since a shift register with two flops swapped is still a
shift register.

The kit's extra DRC rules
-------------------------

Every configuration now includes ``signoff/decks_$decks.toml``, with
``decks = "main"`` by default: the main rules, as before, in every run.
``make extra-rules`` runs each level's drc check with ``-D decks=full``,
the main and the extra rules, in a folder of its own under
``build/signoff/extra``. Sign-off splits the extra deck into six runs
when it has more than two cores, and runs the main deck in three parts
on this die (over 1 mm2).

The five runs were made on the final GDS of each level in the working
tree (commits 6bfc4a3 to 5601f1e), whose final DEFs are identical by
checksum to those of the release clone (the GDS is streamed from them).
Release 1.0 and 1.1 ran with 3 cores each, the derivative and the
power-recovery level with 2 (the extra deck then runs whole on one
core), and the grade with 3 on the rebuilt 1.3.1 GDS:

.. list-table::
   :header-rows: 1

   * - run
     - level
     - rules
     - markers
     - drc check time
   * - *extra-1.0*
     - ``eelpout_iqc``
     - 862
     - 0
     - 12,830 s
   * - *extra-1.1*
     - ``eelpout_iqc_clip``
     - 862
     - 0
     - 13,119 s
   * - *extra-1.2*
     - ``eelpout_iqc_compact``
     - 862
     - 0
     - 11,528 s
   * - *extra-1.3.1*
     - ``eelpout_iqc_135``
     - 862
     - 0
     - 12,768 s
   * - *extra-1.4*
     - ``eelpout_iqc_lp``
     - 862
     - 0
     - 21,811 s (extra deck whole, one core)

Each run's lines (*extra-1.0*)::

    PASS  drc          3 of 3 items passed, 12830 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL eelpout_iqc (not signed off): 1 passed; not run: ...

with the items ``gds/wires`` (0 shapes of the database missing from the
GDS), ``gds/cells`` (0 cells differ) and ``deck`` (ran 862 KLayout
rules), where a main-rule run reads 590. No run left a marker to
diagnose, so the flow is unchanged by this finding. In *extra-1.0* the
six parts of the extra deck took 838 to 6,708 s, but the latch-up rule
``LU.c`` alone took 12,567 s on one core, which sets the run's time;
three levels at a time hold about 30 GB, and a whole sign-off run beside
four of them was ended by the kernel for want of memory (run
*speed131-a*, below). ``make extra-rules`` therefore runs three levels
at once, 3 cores each. Density is left out at every level: it applies to
the filled chip, and the chip adds the fill.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
   * - *groups-compact*, *groups-135*
     - 6bfc4a3, working tree
     - ``signoff run --only timing`` of the derivative and of release
       1.3's layout, test modes on their own groups
     - 8 passed each (SIGNOFF PARTIAL)
   * - *compact-groups-record*
     - bf80fd1, working tree
     - the same for the derivative with ``--record``
     - 8 passed; ``excepted_endpoints`` 15,960 recorded
   * - *speed131*
     - bf80fd1, working tree
     - ``make speed-gds``: the grade rebuilt with 0.17 ns between the
       domains; its own checks (22 passed) on it
     - final DEF 04515eb6, equal to the release clone's
   * - *speed131-a*
     - bf80fd1, working tree
     - whole sign-off run of 1.3.1 with ``--record``, 4 cores, beside
       four extra-rule runs
     - ended by the kernel for want of memory after its timing checks
       (all passed); no verdict. Its parasitics gave the offset paths
       above, equal to those of the release run
   * - *extra-1.0* to *extra-1.4*
     - 6bfc4a3 to 5601f1e, working tree
     - ``--only drc -D decks=full`` of each level
     - see above
   * - *ci-699b71e*
     - 699b71e, clean clone
     - ``CI=true HOME= bash .ci/run``
     - 38 of 39 passed: ``eco-early`` could not read the ECO layout's
       groups file, which CI does not build; fixed in 9da68b3
   * - *ci-9da68b3*
     - 9da68b3, clean clone
     - the same
     - 39 of 39 passed in 1,070 s
   * - *release-1.5-block* to *release-1.5-lp*
     - 699b71e, clean clone
     - ``make signoff``
     - SIGNOFF PASS at all five levels; own checks 18, 16, 17, 22 and 22 passed; 9,186 s
   * - *release-1.3.1-bars*
     - 699b71e, same clone
     - ``signoff run signoff/eelpout_iqc_135.toml --release``
     - SIGNOFF PASS, 32 passed, in 1,276 s

An earlier clean clone of 5601f1e ran ``make signoff`` until the ECO
level's own checks, where ``eco-fanout`` and its case could not read the
configuration's limits through the new include name (fixed in 699b71e);
that run was stopped and started again from a new clone.

What failed or was not checked
------------------------------

* The first CI run and the first release clone failed as above; both
  were fixed at their cause and run again.
* The count of endpoints under exceptions of the derivative changed with
  its own groups (16,949 to 15,960); it was not broken down by mode or
  exception.
* The extra-rule runs read the working tree's GDS of each level, not the
  release clone's; their final DEFs are identical by checksum.
* Metal density was not checked at any level (the chip's fill).
* The extra-rule run of 1.4 took over six hours: with 2 cores sign-off
  runs the extra deck whole on one core (the latch-up rule ``LU.c`` alone
  takes three and a half hours at this die size), which is why ``make
  extra-rules`` gives each level 3 cores.
* Release 1.3.1's worst ``clk_cfg`` to ``clk_core`` setup fell from
  0.549 to 0.353 ns at the slow corner with the added hold delay.
