==============================================================
Run r33: make signoff from a clean clone, one line a step
==============================================================

Run r33 rebuilds and signs off the current release of each block with
``make signoff`` from a clean clone of commit 4aa26cd, beside the locked
files, with an empty build folder and an empty HOME, at eight threads. No
layout, constraint or RTL changed since run r32. What changed is what the
run prints, so the record has no new picture: release 1.3's change is
pictured in run r21, the four-bank release 1.1 in run r30 and the speed
grade's release 1.0 in run r29.

The output of the previous run
==============================

``make signoff`` printed everything that its checks printed. Each own check
runs with a planted bad input that it must reject, and a case that passed
echoed the check's own failure lines, so the output held lines such as
these, every one of them a planted case doing what it must::

    PORT SKEW FAIL: 59 port registers or groups out of bounds
    ABSTRACT FAIL: layer Active obstructs the notch ((121500,131490;202500,202500))
    Error: cts.tcl, 121 SRAM CLOCK FAIL at the slow corner, outside the offset's window: ...
    TIMING TARGET FAIL: func fast hold 3.10 ps, under 10 ps
    VT MIX FAIL: SLVT 60.0% over 35%; RVT 20.0% under 30%
    EXPORT CHECK FAIL: flow/config.tcl in build/releases/occ_1200/cases/src differs from commit 5871d01
    RELEASE OCC_1200 1.0 FAIL: build/releases/occ_1200/cases/changed.def has digest 7f8c13fa...

The one real failure, the listed miss, stood among them, and the run ended
in make's own error line with no count. Many of these lines come from the
own checks of the released exports, which run with the files of their
release commits and can't be changed.

What the run prints now
=======================

* Each step of ``make signoff`` runs through ``scripts/step.sh``. Its output
  goes to ``build/signoff/steps/NAME.log``, and the terminal gets one line:
  PASS with the sign-off verdict, digest or proof line, FAIL with the
  log's last lines, MISS for a step on ``tests/listed_misses.txt`` that
  fails, with its listed reason, or NOT RUN when a step that it needs did
  not pass. The run ends in ``N passed, N failed, N missed as listed`` and
  exits 1 on any failure or listed miss.
* A planted case in this tree prints its check's rejection after
  ``expected:`` (``scripts/expected.sh``, which fails when the line is
  missing) and closes with ``CASE PASS:``. The released exports keep their
  own output, which now stays in the step logs.
* ``tests/cases/step_cases.sh`` shows the runner failing a run with a
  failed step, a listed miss, a step that could not run and a listed miss
  that passed, and passing one whose steps all pass. CI runs it.

The run
=======

Beside a CI run for its first seven minutes and nothing else, ``make
signoff THREADS=8`` took 5,241 s (87 min) and exited with status 2 (its
recipe exits 1). The whole terminal output, with
paths and the listed reason shortened::

    make signoff: one log a step in build/signoff/steps
    PASS     release-1.3                          5 min
             RELEASE 1.2 PASS: build/releases/1.2/.../occ_final.def has the released digest dd304f6f...fae8d5fb
             RELEASE 1.3 PASS: build/releases/1.3/.../occ_eco.def has the released digest bf04dd44...844e1bf1
    PASS     signoff-occ_eco                      12 min
             SIGNOFF PASS occ_eco: 31 passed; not applicable: antenna, rebuilt, levels
    PASS     eco-checks                           5 min
    PASS     release-1.3-model                    0 min
    PASS     eco-port-trace                       3 min
    PASS     release-1.2-equivalence              1 min
             RELEASE 1.2 EQUIVALENCE PASS: equivalent, occ.v against the RTL of 837a4db (Verdict: EQUIVALENT, 11 s)
    PASS     counter-equivalence                  1 min
             COUNTER EQUIVALENCE PASS: equivalent, occ_eco.v against the RTL of rtl (Verdict: EQUIVALENT, 11 s)
    MISS     counter-equivalence-release-1.2      8 min, exit 2, listed: release 1.2's netlist ... ends without a verdict
                 rtl build/releases/1.2/.../occ_final.v ... 8
             COUNTER EQUIVALENCE FAIL: no verdict, occ_final.v against the RTL of rtl (Verdict: INCONCLUSIVE, 495 s)
             the counter proof gave no verdict on release 1.2's netlist (exit 2)
             make[1]: *** [Makefile:258: counter-equivalence-release-1.2] Error 1
    PASS     release-occ4-1.1                     8 min
             RELEASE OCC4 1.0 PASS: build/releases/occ4/.../occ_final.def has the released digest df5ad3d0...ae4aea73
             RELEASE OCC4 1.1 PASS: build/releases/occ4_1.1/.../occ_eco.def has the released digest 6a5f75e7...fc275396
    PASS     signoff-occ4_eco                     13 min
             SIGNOFF PASS occ4_eco: 31 passed; not applicable: antenna, rebuilt, levels
    PASS     release-occ4-1.1-checks              3 min
    PASS     release-occ4-1.1-cases               0 min
    PASS     release-occ4-cases                   0 min
    PASS     release-occ4-1.1-equivalence         1 min
             FOUR-BANK EQUIVALENCE PASS: equivalent, occ_eco.v against the RTL of rtl (Verdict: EQUIVALENT, 10 s)
    PASS     release-occ_1200                     4 min
             RELEASE OCC_1200 1.0 PASS: build/releases/occ_1200/.../occ_final.def has the released digest e8f31112...cdb6223a
    PASS     signoff-occ_1200                     11 min
             SIGNOFF PASS occ_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS     release-occ_1200-checks              11 min
    PASS     release-occ_1200-cases               0 min
    17 passed, 0 failed, 1 missed as listed; missed: counter-equivalence-release-1.2

Every release was rebuilt to its digest, and all three layouts gave SIGNOFF
PASS, with the same checks as in run r32. Every own check passed and
rejected its planted inputs, and the step logs hold their ``expected:`` and
``CASE PASS:`` lines (for this tree's cases) or the released checks' own
lines (in the exports). The one failure is the listed miss, whose proof
ended without a verdict after 495 s, as in earlier runs. A CI run of the
same commit from a clean clone passed 13 of 13 steps in 810 s.

Not run or not checked
======================

* The derivatives' ``--release`` and ``--record`` runs were not repeated,
  since no release changed.
* The proof of release 1.2's netlist against the fixed RTL still ends
  without a verdict, a listed miss. The same proof with registers paired
  one to one, run once outside the flow on the same rebuilt releases, ended
  without a verdict too: 867 registers found no partner against release
  1.2's netlist, and 629 against release 1.3's, which the proof as it
  stands shows equivalent. It is not part of the flow.
* The main-line own checks with the new case output ran once on the speed
  grade's main-line layout built at four threads in the working build
  (``make own-checks BLOCK=occ_1200``, all cases passed); that layout is not
  the one of run r32, which was built at eight threads, and none of its
  figures are used here.
