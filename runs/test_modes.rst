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
of endpoints under exceptions moved (16,949 to 15,960, all of it in the
shift mode's limit between groups, as broken down below). Run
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

Excepted endpoints of the derivative
------------------------------------

Sign-off's ``excepted_endpoints`` matches, in both runs below, the sum
over the path exceptions of every mode of the endpoints that each
exception covers in that mode; this is read from the match, not from a
definition of the figure. Sign-off writes each count in the exception audit of the mode at the
slow corner (``timing/MODE/slow_1p08V_125C/audit.tsv`` in the run's
folder, one ``covers`` line per exception as it is called). Case
analysis has no count there, and there is no multicycle path in any
mode. The lines of *release-1.4-compact* (release 1.4's clone, test
modes on release 1.0's groups with ``LAYOUT_DIR`` unset) add up to
16,949, and those of *release-1.5-compact* (own groups,
``build/compact/layout``) to 15,960, the figures of the two runs.
*groups-compact* has the same lines as *release-1.5-compact*. The three
runs read the same final DEF (a45f6151), and the constraints that they
read back differ only in the port delays that the groups file sets, so
no further run was needed.

.. list-table::
   :header-rows: 1

   * - mode
     - exception
     - kind
     - release 1.0's groups (*release-1.4-compact*)
     - own groups (*release-1.5-compact*, *groups-compact*)
   * - func
     - ``rst_core_n`` within one core period
     - max delay
     - 2
     - 2
   * - func
     - ``rst_cfg_n`` within one configuration period
     - max delay
     - 2
     - 2
   * - func
     - hold from both reset ports
     - false path (hold)
     - 4
     - 4
   * - shift
     - both reset ports within 25 ns
     - max delay
     - 2,773
     - 2,773
   * - shift
     - hold from both reset ports
     - false path (hold)
     - 2,773
     - 2,773
   * - shift
     - between groups, 25 ns (12 pairs of scan clocks)
     - max delay
     - 5,849
     - 4,860
   * - capture
     - both reset ports within 25 ns
     - max delay
     - 2,773
     - 2,773
   * - capture
     - hold from both reset ports
     - false path (hold)
     - 2,773
     - 2,773
   * - all three
     - none
     - multicycle
     - 0
     - 0
   * - all three
     - ``test_mode``, ``scan_en`` and the functional clock ports (8 lines in the three modes)
     - case analysis
     - not counted
     - not counted
   * - total
     -
     -
     - 16,949
     - 15,960

By mode, func stays at 8 and capture at 5,546, and shift goes from
11,395 to 10,406. By kind, the maximum delays go from 11,399 to 10,410
and the hold false paths stay at 5,550. The eight case-analysis lines
and six path exceptions are the 14 exceptions that both runs count.

The whole change is in the shift mode's limit between groups, which is
written from one scan clock to another. Its 12 calls are split below in
the order of the loop in ``constraints/shift.sdc``, and each count was
matched against the endpoints that the audit lists between the two
clocks:

.. list-table::
   :header-rows: 1

   * - launch
     - capture
     - release 1.0's groups
     - own groups
     - what moved
   * - ``scan_clk0``
     - ``scan_clk1``
     - 903
     - 131
     - 772 pins of ``rst_core_n`` leave
   * - ``scan_clk0``
     - ``scan_clk2``
     - 1,347
     - 801
     - 546 pins of ``rst_core_n`` leave
   * - ``scan_clk0``
     - ``scan_clk3``
     - 1,163
     - 9
     - 1,154 pins of ``rst_core_n`` leave
   * - ``scan_clk1``
     - ``scan_clk0``, ``scan_clk2``, ``scan_clk3``
     - 87, 26, 377
     - 87, 26, 377
     -
   * - ``scan_clk2``
     - ``scan_clk0``, ``scan_clk1``
     - 421, 92
     - 421, 92
     -
   * - ``scan_clk2``
     - ``scan_clk3``
     - 315
     - 307
     - 8 output ports leave
   * - ``scan_clk3``
     - ``scan_clk0``
     - 102
     - 269
     - 167 pins of ``rst_core_n`` join
   * - ``scan_clk3``
     - ``scan_clk1``
     - 735
     - 1,497
     - 762 pins of ``rst_core_n`` join
   * - ``scan_clk3``
     - ``scan_clk2``
     - 281
     - 843
     - 562 pins of ``rst_core_n`` join
   * - total
     -
     - 5,849
     - 4,860
     - -989

Sixteen ports are in another group in the derivative's own file (the
port group table above). Each port's input or output delay names the
scan clock of its group, so a port's paths to or from the flops of other
groups fall under the limit between groups, and those within its own
group do not. When a port changes group, its endpoints in the new group
leave the limit and those in the old group join it. Only nine of the
sixteen ports change a count:

* ``rst_core_n`` went from group 0 to group 3. In shift it reaches at
  least 2,662 register pins, the pins at which the audit lists it as the
  start of the worst path from its clock: 167 in group 0, 772 in
  group 1, 562 in group 2 and 1,161 in group 3. They are 2,533 register
  reset pins (``RESET_B``), 48 clock-gate enables (``GATE``) and, in
  group 3, 81 data pins. Of its pins in group 3, 1,154 leave the
  count, and 7 stay because flops of group 0 reach them too.
  The 167 in group 0 join. Its pins in groups 1 and 2 only pass from
  ``scan_clk0``'s pairs to ``scan_clk3``'s, but the count is kept per
  call, so 10 pins in group 1 that flops of group 3 also reach were
  counted twice before and once now, and 16 pins in group 2 that flops
  of group 0 also reach were counted once before and twice now. That
  gives -1,154 + 167 - 10 + 16 = -981.
* ``out_chain[1:0]``, ``out_data[23:22,19,17,15]`` and ``out_valid``
  went from group 3 to group 2. Only flops of group 2 drive them, so
  with release 1.0's groups their shift paths ran between groups, and
  now they are inside group 2. The eight output pins leave the count
  (-8).
* ``test_mode`` and ``scan_en`` are held by case analysis in both test
  modes, and ``s_axi_awaddr[1:0]`` and ``s_axi_awprot[2:0]`` have no
  timed path in either test mode (the audit lists no path at them), so
  their moves change no count.

The reset ports' own exceptions are written from the ports, whatever
their group, and capture has no exception between clocks, so neither
count moved. Every endpoint of ``rst_core_n`` stays under the reset
limit of 25 ns in ``constraints/test_ports.sdc`` in any group, and the
limit between groups adds the same 25 ns, so its move changes the count
and not the bound. Its start does move, since its input delay now counts
from the mean arrival of ``scan_clk3`` instead of ``scan_clk0``. Its
2,662 slacks in shift at the slow corner (2,533 recovery and 129 setup)
are all 0.064 ns lower, the worst (``u_corrector.stage6_valid``'s
``RESET_B``) going from 5.502 to 5.438 ns. The eight outputs are the
only ports whose kind of check changed in shift. Before, their setup
was held to the 25 ns limit from ``scan_clk2`` and their hold was
checked against ``scan_clk3``. Now both are timed against ``scan_clk2``
with the 10 ns output budget. The worst of the eight, from the shift
mode's timing results of the two runs::

    release-1.4-compact  slow  setup        14.268  out_valid
    release-1.4-compact  fast  output hold  18.963  out_data[17]
    release-1.5-compact  slow  output setup 13.514  out_valid
    release-1.5-compact  fast  output hold   0.192  out_data[17]

*groups-compact* gives the same four figures.

What these reports do not give:

* Case analysis has no endpoint count in sign-off, so it is not part of
  the figure and is not broken down.
* The count is kept per exception, so a pin under both the reset limit
  and the limit between groups counts twice. The audit gives counts, not
  pins, for the reset exceptions, so the number of distinct endpoints
  under some exception was not found.
* The endpoints of ``rst_core_n`` in each group are those at which its
  path is the worst from its clock. A pin that a flop of the port's
  group reaches by a worse path is listed under that flop, so the 2,662
  pins are a lower bound. The counts that leave and join are exact, since
  they are differences between the two runs' lists.
* The audit runs at the slow corner only, so the counts are of that
  corner.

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
  its own groups (16,949 to 15,960). It is broken down by mode,
  exception and pair of scan clocks above, from the exception audits of
  *release-1.4-compact* and *release-1.5-compact*. Case analysis has no
  count in sign-off, and the number of distinct endpoints under some
  exception is not given by the reports.
* The extra-rule runs read the working tree's GDS of each level, not the
  release clone's; their final DEFs are identical by checksum.
* Metal density was not checked at any level (the chip's fill).
* The extra-rule run of 1.4 took over six hours: with 2 cores sign-off
  runs the extra deck whole on one core (the latch-up rule ``LU.c`` alone
  takes three and a half hours at this die size), which is why ``make
  extra-rules`` gives each level 3 cores.
* Release 1.3.1's worst ``clk_cfg`` to ``clk_core`` setup fell from
  0.549 to 0.353 ns at the slow corner with the added hold delay.
