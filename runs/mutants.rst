Mutants, BIST length and SRAM faults
====================================

Three mutants of sign-off's draw survived the bench: the log code's
leading-one search at bit 33, the ``fft_bank0`` collar's address-range
flag stuck at 0, and the capture-done flag seen as set in the capture's
end condition. The BIST runs checked only a lower bound on the run
length, and every chain switched off during a capture was not tested.
We ran sign-off's lock, design, bench, coverage and mutant checks before
and after the bench changes, each with ``-j 4`` and an output folder of
its own::

    signoff run signoff/eelpout_iqc.toml --only lock,design,bench,coverage,mutants -j 4 --out OUT

Run *mutants-7affe52* is the bench of commit 7affe52, and run
*mutants-47c9a1d* the bench of commit 47c9a1d, which times every BIST run
to the cycle, compares all ten ``MBIST_STATUS`` bits after each run and
switches every chain off during a capture in ``axi``. The RTL is the
frozen RTL in both.

.. list-table::
   :header-rows: 1

   * - figure
     - *mutants-7affe52*
     - *mutants-47c9a1d*
   * - mutants caught, all modules
     - 28 of 30 (bar 26)
     - 28 of 30
   * - mutants caught, control logic
     - 19 of 20 (bar 14)
     - 19 of 20
   * - survivors
     - 4, 25, 95
     - 4, 25, 95
   * - RTL lines covered
     - 99.116% (1,233 of 1,244)
     - 99.116%
   * - RTL branches covered
     - 98.718% (616 of 624)
     - 98.718%
   * - bench simulation time
     - 4.5 s
     - 5.2 s
   * - BIST length measured by ``bist``
     - 10,248, checked as at least 10,240
     - 10,247, checked as exactly 10,247

The old bench counted from the edge before the start edge, which gave
10,248. The survivors are the same in both runs::

    survivor 4 (all): rtl/control/tap_log_code.v:18: 'seen | value[i]' stuck at 1 in '~seen', in the logic of u_tap_update.u_log.leading
    survivor 25 (all): rtl/control/mbist_collar.v:38: fft_bank0.u_collar.in_range stuck at 0
    survivor 95 (control): rtl/control/analyzer_ctrl.v:134: u_capture.done_q stuck at 1 in 'end else if (halt || (members == 4'd0)) begin', in the logic of u_analyzer_ctrl.end_capture

No change to the bench can catch them. Mutant 4 needs a log-code input
of 2^33 or more, and every input stays below 2^32. Mutant 25 shows only
with a faulty ``fft_bank0``, which sign-off's bench may not plant.
Mutant 95 changes no output, which a model check of the analyzer
control proved. The verification plan gives the bound and the proof, and
``signoff/pending`` keeps the three under ``mutant_survivors``.

The specification's step 4 gave one cycle less than the RTL takes, and no
hand-over time. It now gives 10,245 cycles from the hand-over and 10,247
from the start edge (Eelpout-IQC specification, Memory BIST).

Run *faults-47c9a1d* planted a stuck read-data bit in each SRAM in turn
(``tests/faults/``) and ran ``make bench-run BENCH_RUN=bist`` on each
copy::

    signoff run signoff/eelpout_iqc.toml --only faults -j 4 --out OUT
    PASS  faults       10 of 10 items passed, 79 s

For example, the fault on ``fft_bank0`` printed "mbist_fail 1, STATUS[4:2]
110, MBIST_STATUS 010 (fft_bank0)". So BIST catches a fault in the memory
that mutant 25 leaves untested, but that fault is not part of the mutant
run.

Not run: the gate-level check and the rest of sign-off. The ``bist_mid``
length check has a 15-cycle window, and the outcomes that the
specification does not give for a capture with no chains left (``COUNT``,
busy, restart) are not checked.
