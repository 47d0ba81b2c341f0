=====================================================================
Run r27: the four-bank release rebuilt from its commit, and DRC draws
=====================================================================

Run r27 holds three parts:

* ``make signoff THREADS=8`` from a clean checkout of commit 2bc5a86, with an empty build folder and an empty HOME, which for the first time rebuilds the four-bank release 1.0 from its own commit and signs it off on that layout;
* the DRC screens and full draws of both current layouts, release 1.3's (``signoff/occ_eco.toml``) and the four-bank release's (``signoff/occ4.toml``), in the working build;
* the full-size frame run of the four-bank RTL at the 1.125 GHz budget, and the sign-off bench's time on an idle machine.

No layout changed: each DEF has its released digest.

.. list-table:: The layouts checked
   :header-rows: 1

   * - layout
     - built from
     - DEF digest
   * - ``rhodolite_occ`` release 1.2
     - commit 837a4db
     - dd304f6f...fae8d5fb
   * - ``rhodolite_occ`` release 1.3
     - commit 569bb19 on release 1.2
     - bf04dd44...844e1bf1
   * - ``rhodolite_occ4`` release 1.0
     - commit f23234a
     - df5ad3d0...ae4aea73
   * - the eight-bank flow of the current tree
     - commit 2bc5a86 (and again at 5efd52f, after the speed grade's shared changes)
     - dd304f6f...fae8d5fb, release 1.2's

make signoff
============

``make signoff`` took 8,536 s (142 min) beside the DRC draws, which kept the machine's 15 cores loaded at 16 to 35, and ended with exit 0. Excerpts of its log::

    RELEASE CHECK PASS: commit 837a4db in the history, 8 threads, tool versions and sign-off helper as released
    RELEASE 1.2 PASS: build/releases/1.2/src/build/flow/final/occ_final.def has the released digest dd304f6f...fae8d5fb
    RELEASE 1.3 PASS: build/releases/1.3/build/eco/occ_eco.def has the released digest bf04dd44...844e1bf1
    SIGNOFF PASS occ: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS occ_eco: 31 passed; not applicable: antenna, rebuilt, levels
    the release check stops each of the four planted rebuilds on its cause
    RELEASE CHECK PASS: commit f23234a in the history, 8 threads, tool versions and sign-off helper as released
    EXPORT CHECK PASS: build/releases/occ4/src holds commit f23234a file for file (359 files)
    four-bank release 1.0: final layout and views at 8 threads
    RELEASE OCC4 1.0 PASS: build/releases/occ4/src/build/occ4/flow/final/occ_final.def has the released digest df5ad3d0...ae4aea73
    SIGNOFF PASS occ4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    BLOCK COMPARE PASS: rhodolite_occ4 matches rhodolite_occ in outline, 178 abstract pins, 178 layout pins, the pin table and 4 supply strap sets; obstructions differ only over the macros
    block comparison rejects a moved depth_sof pin
    Verdict: EQUIVALENT (exit 0)
    EXPORT CHECK FAIL: flow/config.tcl in build/releases/occ4/cases/src differs from commit f23234a
    RELEASE OCC4 1.0 FAIL: build/releases/occ4/cases/changed.def has digest 8083a488..., the release has df5ad3d0...
    the four-bank rebuild stops on a changed exported file and on a changed DEF
    make signoff exit 0 after 8536 s

The four-bank release's sign-off read the export's RTL, netlist, layout and constraints and applied its planted fault to the export's RTL (``faults`` passed). Its own checks ran in the export, as released at f23234a, with the eight-bank block of this checkout as the slot's reference: scan shift, scan frame and core reset alone on its final netlist, spares, four-state check, full-size frames, rule runs with their mutants, floorplan, port skew, abstract, timing targets, SRAM clock case, Vt mix, block comparison, equivalence and the round-length runs with their planted cases; every check passed and every planted case was rejected. Every own check of release 1.2's flow and of release 1.3 passed as in run r24.

Figures from sign-off's reports of this run equal those of runs r19 and r25: ``occ`` and ``occ_eco`` 39,933 placed cells and 4,000 cycles per 1,000 pixels (``occ`` 6,708.9 um2 of cells); ``occ4`` 40,678 placed cells, 6,814.9 um2 and 4,369 cycles per 1,000 pixels.

Full-size frames at 1.125 GHz
=============================

The released frame run of f23234a states its 240 Hz budget in cycles of the 888 ps constraint period (4,692,192). The current tree passes the target clock's period from make (``CORE_PERIOD_NS``), and ``make full-frame BLOCK=occ4`` at commit fe19261 gave::

    frame time: 4475940 cycles and a boundary stall of 0 against 4687500 cycles of a 240 Hz frame, 251.3 Hz

so a frame of the bench's scene (13.4% of pixels crossing) takes 4,475,940 cycles against the 4,687,500 of a 240 Hz frame at 1.125 GHz, 251.3 Hz; the released run's 251.6 Hz counted 888 ps cycles.

DRC draws
=========

Sign-off's DRC checks 89 of the die's 441 windows of about 10 um a run, weighted by the signal wiring in each. ``make drc-screen`` started sign-off's draw for seeds 1 to 100 on each layout and stopped each once its 89 clips were written (``signoff/drc/LAYOUT_screen.json``); ``make drc-coverage`` then ran the full draws of the seeds picked greedily from them, five at a time at three threads, and recorded each passed draw with the windows that it checked (``signoff/drc/LAYOUT_draws.txt``). Every draw run passed DRC (3 of 3 items); none was run twice.

.. list-table::
   :header-rows: 1

   * - layout
     - windows of the L reached by 100 seeds
     - picked draws
     - draws run and passed
     - windows checked
     - draw time (sum of the draws' DRC check times)
   * - four-bank release 1.0 (df5ad3d0...)
     - 362 of 385
     - 47
     - 47
     - all 362 reached (``DRC WINDOWS PASS``)
     - 58,681 s, about 49 core-hours
   * - release 1.3 (bf04dd44...)
     - 363 of 385
     - 53
     - 19, the first 19 of the greedy order but seed 22
     - 301 of the 363 reached
     - 19,634 s, about 16 core-hours

::

    make drc-windows DRC_LAYOUT=occ4
    DRC WINDOWS PASS: all 362 windows listed in signoff/drc/occ4_reached.txt checked in 47 draws
    make drc-windows DRC_LAYOUT=occ_eco
    DRC WINDOWS FAIL: 62 of the 363 windows listed in signoff/drc/occ_eco_reached.txt never checked, (row,column) (0,9), (0,10), (0,13), ...

The draws of release 1.3 stopped for time: the screens took about 45 minutes and the draws ran under the load of ``make signoff`` and the speed grade's layouts, at 17 to 30 minutes each. The 34 picked seeds not yet run are in ``signoff/drc/occ_eco_seeds.txt``, and ``make drc-coverage DRC_LAYOUT=occ_eco`` runs only those. Release 1.3's layout equals release 1.2's outside the 29 windows of its change, so the 301 windows checked on it are checked for release 1.2 too where they lie outside those 29; no more is claimed for release 1.2.

No screened seed reaches 23 windows of the four-bank layout and 22 of release 1.3's; ``signoff/drc/LAYOUT_unreached.txt`` lists each with its signal wiring by layer and the macros over it. On the four-bank layout 16 of the 23 lie mostly over an SRAM (three of them with no signal wiring, only the supply grid) and 7 over standard cells at the die's edges or by the notch, with 0 to 157 um of signal wiring; on release 1.3's, 18 of the 22 lie over an SRAM (eight with no signal wiring) and 4 over standard cells with 23 to 374 um. These windows stay open; no check of the project's own stands in for them.

The window of each clip is named by the median of its shape centres on the 21 x 21 grid. On one screened draw of release 1.3 that agreed in 88 of 89 clips with the window that every shape's extent allows (with a 4 um margin), and one clip was left without a single consistent window; a clip named wrongly could mark a window as checked that was not. Seed 27 on release 1.3 names only 88 windows for its 89 clips for the same reason.

Pictures of the checked windows (blue), the unchecked ones (white), the SRAMs (grey) and the notch (dark): ``runs/r27_occ4_windows.png`` and ``runs/r27_occ_eco_windows.png``.

.. image:: r27_occ4_windows.png
   :width: 250
   :alt: Four-bank layout's windows: all but 23 checked

.. image:: r27_occ_eco_windows.png
   :width: 250
   :alt: Release 1.3's windows: 301 checked

The sign-off bench's time
=========================

The four-bank sign-off bench (eleven runs) was timed with ``signoff run signoff/occ4.toml --only bench`` at 18:52 UTC, with one DRC draw of three threads running and the other twelve cores idle (load 3.6)::

    PASS  bench        15 of 15 items passed, 36 s
    figures: bench_cycles_per_kpixel=4369 bench_boundary_stall_cycles=44 bench_worst_boundary_stall_cycles=14384

Sign-off gives the eleven runs' simulation time as ``rtl_simulation_s`` = 18.9 s; the check's 36 s include the 17 s compile, and the command took 37.8 s of wall time. The bar of 40 s in the design description therefore leaves about 2 s when the whole check counts, and 21 s on the runs alone; the 38 s seen in run r26 came with DRC draws beside it. ``make signoff`` runs its sign-off checks one after another, so the release run keeps clear of the bar when no DRC draws or other runs share the machine with it, as the release notes now say.
