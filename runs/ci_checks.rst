CI checks
=========

The CI checks that the specification names are make targets in
``mk/checks.mk``, which the top Makefile reads after ``mk/flow.mk``. Each
exits non-zero when its check fails or cannot run: a missing tool, file or
verdict line fails like a failed check. The tools' command lines are in
``tools/checks.mk``.

Each target was run with

::

    make -f mk/flow.mk -f mk/checks.mk TARGET \
        SYNTH_DIR=build/ci/synth LAYOUT_DIR=build/ci/layout \
        CHECKS_DIR=build/ci/checks EARLY_DIR=build/ci/signoff/early \
        SYNTH_THREADS=4 LAYOUT_THREADS=4

which reads the two includes in the order the top Makefile does. Every
tool ran on 4 threads (the sign-off command with ``-j 4``).

Final run
---------

The RTL was changing while we worked, so the final run, *ci-final*, was
made on a copy of the working tree at commit 7a012d7. In that tree the
control units ``analyzer_ctrl``, ``tap_update``, ``tap_cosine_table`` and
``tap_log_code`` were present but not yet committed. The SHA-256 of the
RTL text (``rtl/eelpout_iqc.v`` and ``rtl/*/*.v`` in that order) was
``63092f7c130d...``. ``early`` was run from the main checkout on the
copy's placed DEF, with ``LAYOUT_DIR`` pointing at the copy. The
constraints, the sign-off configuration and ``design.json`` were the same
in both trees, and the shift mode's port delays were seen to follow the
copy's scan groups.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
     - result in ci-final
     - time
   * - ``placed``
     - synthesis, floorplan, scan swap, power grid, global placement, scan
       stage, detailed placement, placed report
     - pass: 62,783 cells, utilization 56.7%, setup WNS +0.239 ns
     - 34 s
   * - ``equiv``
     - placed netlist written from ``6_placed.odb``, a copy without
       ``scan_out``, the reference and job file, then the proof
     - EQUIVALENT, exit 0; 71 outputs and 3,096 macro pins compared
     - 20 s (proof 12 s)
   * - ``early``
     - early sign-off run on ``6_placed.def``
     - SIGNOFF PARTIAL, exit 0: lock, sdc 34 of 34, constrained 26 of 26,
       exceptions 3 of 3
     - 123 s
   * - ``check-floorplan``
     - ``tests/check_floorplan.tcl`` on ``6_placed.def`` and
       ``flow/settings.tcl``
     - **fail**, exit 1: utilization 56.7% against 53%; the other 15
       checks pass
     - 6 s
   * - ``check-floorplan-cases``
     - ``tests/check_floorplan_cases.tcl``: a missing layout, the good
       case and 16 bad cases
     - pass: the good case passes and each bad case fails its own check
     - 2 s
   * - ``place-cases``
     - four faults, each in a copy of the input of global placement and
       of detailed placement, and the stage on that copy
     - pass: 8 of 8 stage runs stop on their fault
     - 38 s
   * - ``scan-flush``
     - the scan flush bench in the simulator on ``6_placed.v``, with the
       scan stage's chain lengths
     - pass: 8 chains of 849 flops, 1,762 shift cycles
     - 10 s
   * - ``scan-flush-cases``
     - the crossed-stitch case (heads of chains 2 and 3 swapped) and the
       bench on its netlist
     - pass: the bench exits 1 and rejects chains 2 and 3 alone
     - 9 s
   * - ``model-test``
     - ``python3 model/test_model.py``
     - pass: 27 passed, 0 failed
     - 106 s

The nine targets took about 350 s together, inside the 20 minutes that CI aims
at. The sign-off run on the testbench (``--only lock,design,bench``) was
not run here. The early run's time depends on the machine's load: the same
check took 47 s, 90 s and 123 s in three runs of the same session.

Place stages
------------

We read ``flow/place.tcl`` and ``flow/detail_place.tcl`` first. Both
stages run under the no-guess rule, so a constraint that names nothing
stops them, and both judge every check_setup finding as a fault, excusing
only registers whose clock the mode holds constant. Global placement also
holds the macros to the floorplan, and both stages check the supply nets
for unconnected shapes. The placement flow trials record (section "Checks
seen to fail") lists one failing run for each, but none of those inputs
was kept, so we wrote them as ``tests/cases/place_stage_faults.tcl`` and
the target ``place-cases``. A case passes only if the stage exits non-zero
with the message of its fault.

.. list-table::
   :header-rows: 1

   * - fault
     - global placement
     - detailed placement
   * - one flop's clock pin on an undriven net (unconstrained endpoint)
     - exit 1: the clock pin unclocked, its D pin unconstrained
     - exit 1: the same, and the two scan inputs that it feeds
   * - port ``out_ready`` removed (a constraint that matches nothing)
     - exit 2: the port is not found and the no-guess rule stops the run
     - exit 2: the same
   * - ``acc_im`` unfixed, turned to MX and moved 3 dbu (illegal macro)
     - exit 1: not fixed, wrong orientation, off the grid
     - exit 2: the legaliser refuses an unfixed macro under the no-guess
       rule
   * - north VDD edge bars removed (unconnected supply)
     - exit 1: two VDD taps unconnected
     - exit 1: the same

Both stages time functional mode only. The shift and capture constraints
need the scan stage's ``scan_groups.sdc``, so those modes are judged in CI
by the early sign-off run alone.

Bad inputs
----------

Each check was seen to fail on a bad input, in these runs.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``equiv`` (run *ci-equiv-bad*)
     - one ``and2`` gate changed to ``or2`` in a copy of the functional
       netlist of an earlier pass (``EQUIV_NETLIST``)
     - INCONCLUSIVE, exit 2, after 466 s of the 600 s budget; the target
       fails
   * - ``check-floorplan``
     - the 16 bad layouts of ``check-floorplan-cases`` and a missing
       layout, and the placed design itself (utilization)
     - each fails its own check
   * - ``scan-flush``
     - the crossed stitch of ``scan-flush-cases``
     - exit 1, chains 2 and 3 never repeat their inputs
   * - place stages
     - the four faults above
     - each stage stops
   * - ``early``
     - not run on a bad input here; the placement flow trials record has
       one (the test modes without the scan stage's port groups)
     - the shift and capture constraints refuse to load
   * - ``model-test``
     - not run on a bad input here; the test ``test_bounds_catch_every_mutant``
       runs 13 mutants of the model against its bounds
     - every mutant is caught

A wrong netlist does not end as "not equivalent" but as "no answer",
after most of the budget. With the resets named (``rst_core_n`` and
``rst_cfg_n`` at 0 for 4 cycles) the same netlist still ended with exit 2,
after 1,207 s, so the job names no reset. A failure of ``equiv`` therefore
needs a second run to be diagnosed.

Failures seen on the way
------------------------

* A clean checkout of commit 7a012d7 stops at synthesis, because the top
  level instantiates ``analyzer_ctrl`` and ``tap_update``, which are not
  committed. Until these four units land, every target from ``placed`` on
  fails on a clean checkout, and only ``model-test`` and
  ``check-floorplan-cases`` can pass.
* During one pass on the working tree, ``tap_update.v`` named an
  undeclared ``tap_part_select`` and synthesis stopped. Every target that
  needs the flow then failed with make's exit 2.
* An earlier ``model-test``, on a working copy of the model under edit,
  gave 23 passed and 4 failed (the tap update tests). The model was
  committed later, and ci-final passes all 27.
* Registers with constant inputs (``u_stats.square_*[1]``) left no
  unconstrained endpoint in any run here, and commit 1f5c775 has since
  taken bit 1 out of those registers.

Clean checkout at the frozen outline
------------------------------------

Run *ci-716540b*: ``CI=true HOME= bash .ci/run`` on a fresh clone of
commit 716540b, whose ``build/`` started empty, ended with "ci: 10
passed, 0 failed" in about five minutes. The bench target now runs
sign-off's coverage check too (99.1% of lines, 98.7% of branches). The
first clean run on the frozen outline, at 26f04ad, failed
``place-cases``: the open-supply case removed the north VDD edge bars,
but on the new outline a TopMetal1 strap runs under each north tap and
kept the grid whole, so both place stages passed. The case now also cuts
the straps under the taps, and both stages stop on PSM-0069 again.

Run *ci-4b2b850*: the same command on a fresh clone of commit 4b2b850,
with the new shift-mode clock stage, the exact BIST checks and the ten
SRAM faults in the configuration, ended with "ci: 10 passed, 0 failed" in
5 minutes 5 seconds.

Run *ci-5ac4a11*: the same command on a fresh clone of commit 5ac4a11,
which holds release 1.0 (commit ea14149) and the records of its release
run, ended with "ci: 10 passed, 0 failed" in 5 minutes 41 seconds.

Run *ci-0e5f39c*: the same command on a fresh clone of commit 0e5f39c,
with the ECO level's checks added (``eco-bench``: lock, design, bench,
coverage and mutants of ``eelpout_iqc_clip`` on the patched RTL;
``eco-early``: its early run on the patched RTL's synthesis), ended with
"ci: 12 passed, 0 failed" in 11 minutes 4 seconds, with synthesis and
layout on 4 threads. ``eco-bench`` took about 5 minutes (mutants 206 s),
``eco-early`` 37 s, and the release 1.0 ``early`` 102 s. The ECO level's
early run ends SIGNOFF PARTIAL with ``constrained`` and ``exceptions``
open under the two rows of ``signoff/pending``: before scan insertion the
160 SRAM observation flops take no clock in any mode, and the test-mode
reset bounds and the bounds between scan groups match no path. The
release 1.0 early run passes both on its placed DEF.

Run *ci-e7442dd*: ``CI=true HOME= bash .ci/run`` on a fresh clone of
commit e7442dd, which holds release 1.1 (commit b41a8dc) and the records
of its release runs, ended with "ci: 12 passed, 0 failed" in 9 minutes
30 seconds.

Run *ci-3d1f66e*: ``CI=true HOME= bash .ci/run`` on a fresh clone of
commit 3d1f66e, with the compact derivative's checks added
(``compact-placed``: synthesis of the patched RTL and the flow to
detailed placement with ``flow/compact.tcl``; ``compact-check-floorplan``
with the derivative's targets; ``compact-check-floorplan-case``, the
placed derivative against the block's outline, which failed five checks
as it must, the die and utilization among them; ``compact-early`` on the
placed DEF, SIGNOFF PARTIAL with 4 passed in 82 s; ``compact-equiv``,
equivalent in 9 s), ended with "ci: 17 passed, 0 failed" in 11 minutes
56 seconds, while the release run of release 1.2 shared the machine.

Run *ci-afdd139*: ``CI=true HOME= bash .ci/run`` on a fresh clone of
commit afdd139, which holds release 1.2 (commit a197e46) and the
records of its release runs, ended with "ci: 17 passed, 0 failed" in 12
minutes 27 seconds.

Run *ci-9cd14e2*: ``CI=true HOME= bash .ci/run`` on a fresh clone of
commit 9cd14e2, with the speed grade's checks added (``speed-placed``:
the grade's copy of the sources, its synthesis and the flow to detailed
placement with ``flow/speed.tcl``; ``speed-check-pins``, 0 differences
against release 1.1's abstract and pin order, and its case, which failed
with three differences, all on the moved ``in_valid``;
``speed-check-periods`` over six sources and its case, which failed on
the description with 14.815 ns; ``speed-check-floorplan`` with the
grade's targets, and its case, the placed derivative at the grade's
targets, which failed five checks, the die and utilization among them;
``speed-early`` on the placed DEF, SIGNOFF PARTIAL with 4 passed in
82 s; ``speed-equiv``, equivalent), ended with "ci: 26 passed, 0 failed"
in 14 minutes 18 seconds, while the release run of release 1.3 shared
the machine.

Run *ci-d8c9157*: ``CI=true HOME= bash .ci/run`` on a fresh clone of
commit d8c9157, which holds release 1.3 (commit 9cd14e2) and the records
of its release runs, ended with "ci: 26 passed, 0 failed" in 12 minutes
42 seconds.

Run *ci-f14a2f6*: ``CI=true HOME= bash .ci/run`` on a fresh clone of
commit f14a2f6, release 1.4, with the power-recovery level's checks added
(``lp-placed``: the level's copy of the sources, its synthesis and the
flow to detailed placement with ``flow/lp.tcl``; ``lp-check-pins``
against release 1.1's abstract and pin order, and its case, which failed
with three differences, all on the moved ``in_valid``;
``lp-check-floorplan`` and its case, the placed derivative at the
level's targets, which failed five checks, the die and utilization among
them; ``lp-early`` on the placed DEF, SIGNOFF PARTIAL with 4 passed;
``lp-equiv``, equivalent; the level's comparison benches and their 27
cases), ended with "ci: 37 passed, 0 failed" in 17 minutes 37 seconds,
while the release run shared the machine.

Run *ci-699b71e*: ``CI=true HOME= bash .ci/run`` on a fresh clone of
commit 699b71e, release 1.5, with ``check-mode-layouts`` (every
configuration's test modes read its own layout's port groups: 5
configurations, 0 faults) and its case (the speed grade's configuration
pointed at ``build/layout``, which failed on shift and capture). It ended
with "ci: 38 passed, 1 failed": ``eco-early`` failed its sdc, constrained
and exceptions checks, since the ECO level's test modes now read
``build/eco/layout/scan_groups.sdc`` and CI builds no ECO layout. Commit
9da68b3 has the target copy the groups from the start database's folder,
as the ECO's netlist stage does.

Run *ci-9da68b3*: the same on a fresh clone of commit 9da68b3, on 12
cores while the release clone's own checks and three extra-rule runs
shared the machine. It ended with "ci: 39 passed, 0 failed" in 1,070 s
(17.8 minutes); ``eco-early`` is back to SIGNOFF PARTIAL with sdc passed
and constrained and exceptions open, as ``signoff/pending`` lists.

Run *ci-d0234e4*: the same on a fresh clone of commit d0234e4 (release
1.5's records and documents on 9da68b3), beside one extra-rule run. It
ended with "ci: 39 passed, 0 failed" in 998 s (16.6 minutes).

Release 1.6 adds the 512-word derivative's nine checks (its flow through
detailed placement, pin order and floorplan checks with their cases, its
early run, its equivalence and its BIST-during-capture bench with its
cases). Run *ci-38abf34*, on a fresh clone of 38abf34 beside the release
clone's layouts and two extra-rule runs, ended with "ci: 48 passed, 0
failed" in about 18 minutes. Run *ci-daf19ba*, on release 1.6's records
and documents, beside the release clone's last sign-off runs, ended with
"ci: 48 passed, 0 failed" in about 20 minutes.

Open
----

* An early run of ``check-floorplan`` failed on utilization (56.7%
  against 53%) at 53,547 logic cells. The outline was recomputed twice
  since, last at RTL freeze (implementation plan, Outline), and the
  check passes.
* A register whose D pin is tied to a constant is not caught. In a probe
  on the netlist of an earlier pass (run *ci-probe-constant*), one flop's
  D pin was tied low in copies of the inputs of both place stages. Both
  stages passed, and so did the early sign-off run on the DEF of the
  detailed placement. The timer counts the D pin of a clocked flop as
  constrained even when no path arrives, so none of these checks reports
  it.
* The proof holds scan_en and test_mode at 0, so it covers functional mode
  only. It runs with the control rule off, so glitches and crossings are
  left to the crossing check and the testbench, and with ``golden_x:
  dont_care``, because the reference holds 17 unknown constants (the
  defaults of case statements that have no arm for some values).
* The scan flush runs without specify blocks, so it shows the chains'
  order and length but no hold between the staggered groups.
* The own checks on the final layout (``make own-checks``) and the whole
  sign-off run are not in CI, since they need the routed layout; ``make
  signoff`` runs them.
