r24: release 1.3 rebuilt from commits, from a clean checkout of 22cb327
=======================================================================

We cloned commit 22cb327 into an empty folder, with an empty build folder
and an empty HOME, and ran ``make signoff THREADS=8``, then
``signoff run signoff/occ_eco.toml --release --out build/signoff/release``
and ``make eco-drc-coverage`` on the same build. ``make signoff`` took
55 min 20 s, the release run 13 min 11 s and the DRC draws 41 min.

What the build did
------------------

* Release 1.2's layout from the RTL at this commit, and its sign-off and own
  checks, as in run r20.
* The release check, then release 1.2 again from an export of commit
  837a4db at eight threads. This is the DEF that release 1.3 starts from;
  the working tree's DEF was compared with it and is the same::

      RELEASE CHECK PASS: commit 837a4db in the history, 8 threads, tool versions and sign-off helper as released
      RELEASE 1.2 PASS: build/releases/1.2/src/build/flow/final/occ_final.def has the released digest dd304f6f...fae8d5fb
      the eight-bank flow at this commit gives the same DEF

* Release 1.3's ECO in an export of commit 569bb19 on that DEF: 209 nets
  routed, 9 violations on changed nets in the first round and none in the
  second, as in run r21::

      RELEASE 1.3 PASS: build/releases/1.3/build/eco/occ_eco.def has the released digest bf04dd44...844e1bf1

* The views of both releases, release 1.3's in
  ``build/releases/1.3/build/eco/handoff/``.

Sign-off
--------

From ``make signoff``::

    SIGNOFF PASS occ: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS occ_eco: 31 passed; not applicable: antenna, rebuilt, levels

Every own check of both layouts passed, and each rejected its planted input,
as in run r22. New in this run are the release check's four planted
rebuilds and the port trace::

    RELEASE CHECK FAIL: thread count: the release was built at 8 threads and this rebuild asks 16; ...
    RELEASE CHECK FAIL: layout tool version: the release was built with '0.25.0 source=a6fef608b6be' and this machine has '0.25.0-changed source=a6fef608b6be'
    RELEASE CHECK FAIL: sign-off helper: /opt/signoff/sdc.tcl has changed since the release (...); the constraints source it
    RELEASE CHECK FAIL: missing history: commit 837a4db... is not in build/releases/cases/shallow (a shallow clone or an export); ...
    SPEF COMPARE PASS
    SPEF COMPARE FAIL: 1 untouched nets differ otherwise, 0 missing   (planted resistor on ahb_haddr[10])

The trace's figures, reference registers and port slacks equal run r23's.
Its text named a different changed net beside a few untouched nets, since
the comparison binned the changed nets in the order of a Python set; commit
45bf675 sorts them, and the classes and figures do not change.

From the release run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       15 of 15 items passed, 93 s
    PASS  slack        36 of 36 items passed, 100 s
    PASS  routing      6 of 6 items passed, 242 s
    PASS  drc          3 of 3 items passed, 694 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       2 of 2 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS occ_eco: 31 passed; not applicable: antenna, rebuilt, levels

``release`` is true in its report. No figure moved, since the DEF is run
r22's byte for byte, so ``--record`` was not run again.

DRC on the change's windows
---------------------------

``make eco-drc-coverage`` ran the seven draws of ``ECO_DRC_SEEDS`` four at a
time on this build. Each passed DRC (3 of 3 items), a single draw failed
the window check as it must, and together they covered every window that
the change touches, as in run r23::

    DRC WINDOWS FAIL: 14 of the 29 windows listed in build/releases/1.3/drc_windows.txt never checked, ...   (seed 2 alone)
    build/signoff/eco_drc_seed202/drc: 89 windows, 0 without shapes, 1 new, union 28 of the 29 listed in build/releases/1.3/drc_windows.txt
    build/signoff/eco_drc_seed204/drc: 89 windows, 0 without shapes, 1 new, union 29 of the 29 listed in build/releases/1.3/drc_windows.txt
    DRC WINDOWS PASS: all 29 windows listed in build/releases/1.3/drc_windows.txt checked in 7 draws

Picture of the windows: ``runs/r23_windows.png`` (this run drew the same).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run r22 (from the committed DEF)
     - run r24 (rebuilt from commits)
   * - release 1.2 DEF
     - dd304f6f...d5fb
     - dd304f6f...d5fb
   * - release 1.3 DEF
     - bf04dd44...1bf1
     - bf04dd44...1bf1
   * - setup at SS, func / shift
     - +15.1 / +682.0 ps
     - +15.1 / +682.0 ps
   * - hold at FF
     - +12.1 ps
     - +12.1 ps
   * - power at TT
     - 35.292 mW
     - 35.292 mW
   * - worst port setup at SS, hold at FF
     - +51.1 ps (depth output), +13.2 ps (scan input)
     - +51.1 ps, +13.2 ps
   * - routed database in the repository
     - ``release/occ_1.2_final.def.gz``
     - none

Not run or not checked
----------------------

* Outside the change's windows, DRC covers release 1.3's layout only where
  the draws fall; the whole L has not been covered on release 1.2 or 1.3.
* SRAM timing, power and IR drop are estimates from typical-only views.
* No ATPG and no flat SoC timing were run.
