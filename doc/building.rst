=====================================
Rhodolite-OCC building and checking
=====================================

What each make target builds or checks. The README names the test command
and the commands most used; ``tools/README.rst`` names the tool behind
each step.

Blocks
======

``BLOCK`` (``blocks.mk``) chooses the block for every flow and simulation target: ``occ``, the eight-bank block and the default, builds under ``build/``, ``occ4`` under ``build/occ4/``, with the define ``OCC_BANKS=4``, the 256x256 bank views and the bench define ``OCC_TB_BANKS=4``, ``occ_1200`` under ``build/occ_1200/`` with the define ``OCC_CORE_MHZ=1200``, and ``occ_compact`` under ``build/occ_compact/``.
``CORE_PERIOD_NS`` is the block's target core clock period (1 / 1.125 GHz, or 1 / 1.2 GHz for the speed grade), which the frame benches take as their clock.
``PERIOD_SDC`` names the speed grade's period file, ``constraints/occ_1200.sdc``, which synthesis and every layout stage read ahead of the mode's constraints; the other blocks have none and take 888 ps.
``make synth`` stops when the period that synthesis aimed at is not ``CORE_PERIOD_NS`` in whole picoseconds, and ``make synth-period-case BLOCK=occ_1200`` shows it stopping on a synthesis without the period file.

Continuous integration
======================

The test command is ``.ci/run``, which installs what it uses and runs ``make ci``:

* the reference model's tests;
* ``signoff run signoff/occ.toml --only lock,design,bench,coverage,mutants``, and the same for ``signoff/occ4.toml`` on the four-bank release's exported RTL (``make release-occ4-export`` first);
* the four-bank four-state check and rule runs on the current tree;
* the flow through global placement with its equivalence proof, ``signoff run --early`` on the placed DEF and the floorplan check with its planted case;
* the four-state control-output check and the rule assertions on the RTL with their planted mutants;
* the saturating error counters on the RTL of all three blocks, each with a planted wrapping counter (``make saturation``, ``make saturation-case``);
* scan shift with the RTL's assertions on, on all three blocks, with the two planted copies whose assertions come back on in shift or once ``scan_en`` falls (``make scan-assertions``, ``make scan-assertions-case``);
* the speed grade's synthesis with its period check and its planted case (``make synth synth-period-case BLOCK=occ_1200``).
* the step runner of ``make signoff`` on planted runs with a failed step, a listed miss, a step that could not run and a listed miss that passed (``make step-cases``).

CI does not route, so the layouts and their checks run in ``make signoff`` only. It ends with one line ``N passed, N failed``.

A planted case prints the lines of its check's log that show the rejection, each after ``expected:``, and closes with a line that begins ``CASE PASS:``.
A case fails when its check accepts the planted input or rejects it without the expected cause.

Sign-off
========

``make signoff`` signs off the current release of each block, each rebuilt from its commits and held to its digests: release 1.3 of ``rhodolite_occ`` on rebuilt release 1.2 (``signoff/occ_eco.toml``), release 1.1 of ``rhodolite_occ4`` on its rebuilt release 1.0 (``signoff/occ4_eco.toml``), and release 1.0 of ``rhodolite_occ_1200`` (``signoff/occ_1200.toml``). Main-line layouts are not releases and are not signed off there: ``make final own-checks BLOCK=occ_1200`` builds and checks the speed grade's, and ``signoff run signoff/occ_1200_main.toml`` signs it off. It then runs the project's own checks, each with a planted bad input that it must reject:

* for release 1.3, in its export: the ECO check, the spare check against the ECO's used list, scan shift and saturation on the ECO netlist, port skew, the abstract and the timing targets; the release check's planted cases (``make release-cases``); the port trace with the parasitics comparison and its planted case (``make eco-port-trace``); and its patches of the model and the RTL with the counter test and the saturation bench (``make release-1.3-model``);
* for the eight-bank block, the proof of the main-line RTL against release 1.3's netlist with a planted steps-of-two RTL (``make counter-equivalence``), the same at four banks against the four-bank release 1.1's netlist (``make release-occ4-1.1-equivalence``), the proof of release 1.2's netlist against its own RTL in its export with its planted RTL (``make release-1.2-equivalence``), and the planted release 1.2 netlist against the fixed RTL, which ends without a verdict and stands as a listed miss (``make counter-equivalence-release-1.2``);
* for the four-bank release 1.1, in the export of its commit (``make release-occ4-1.1-checks``; ``make release-occ_1200-1.1-checks`` does the same for the speed grade's unreleased change): the ECO check against the released layout with its planted bad changes, the spare check against the used list and its planted case, scan shift with a cut chain, the saturation through the scan chains on the ECO netlist with the ungated copy and the release 1.0 netlist as planted cases, port skew, the abstract, the timing targets and the Vt mix, the new paths' slack and the change's picture; and the planted cases of both rebuilds (``make release-ID-cases``, ``make release-ID-1.1-cases``).

Each step writes its output to a log of its own in ``build/signoff/steps/`` and prints one line:

* ``PASS``, with the sign-off verdict, the digest or the proof's line under it;
* ``FAIL``, with the last lines of its log;
* ``MISS``, for a step on ``tests/listed_misses.txt`` that fails, with the reason listed there and the last lines of its log;
* ``NOT RUN``, when a step that it needs did not pass, which counts as a failure.

The planted cases run inside the steps, so their expected rejections appear in the logs only.
All steps run even when one fails.
The run ends with one line ``N passed, N failed, N missed as listed`` and exits 1 on any failure or listed miss.
While the proof against release 1.2's netlist stands as a listed miss, ``make signoff`` therefore fails, and make exits with status 2.
A listed step that passes fails the run until its line is taken off the list.

Released layouts
================

* ``make base-1.2`` checks that commit 837a4db is in the history and that the thread count, the tool versions and the sign-off helper are the release's, exports that commit into ``build/releases/1.2/src``, runs its own flow at eight threads and compares the DEF with release 1.2's digest. A clone without the whole history can't rebuild a release. ``make release-cases`` shows the check stopping a wrong thread count, a changed tool version, a changed helper and a shallow clone, each with its cause.
* ``make release-1.3`` (or ``make eco``) exports the commit named by ``ECO_COMMIT`` in the Makefile (569bb19) into ``build/releases/1.3/src`` and runs its ECO on the rebuilt release 1.2 DEF, with that commit's scripts, constraints and ``eco/`` patches, and compares the ECO DEF with run r22's digest. The ECO itself is the patched synthesis, the comparison of the status unit, the patch on spares, the routing rounds, the splice, extraction, timing in every mode and corner, netlist and GDS. The views are written to ``build/releases/1.3/build/eco/handoff/``, and ``make eco-checks`` runs its own checks in the same export. ``make eco-drc-coverage`` runs the DRC draws of ``ECO_DRC_SEEDS`` and checks that together they cover every 10 um window that the change's wiring or its used spares touch. ``make eco-port-trace`` traces the port paths of release 1.2 and 1.3 stage by stage and compares the parasitics of the nets that the change did not touch.
* ``make release-table`` prints release 1.3 against the speed grade from the build that ``make signoff`` leaves: cells, area, power by group and leakage, setup and hold in both modes at each corner, port slacks, IR drop, Vt mix and the SRAM clock offset.
* ``make release-occ4`` runs the release check on ``release/occ4_1.0_build.txt``, exports commit f23234a into ``build/releases/occ4/src``, holds the export to the commit file for file, runs that tree's own ``make final handoff BLOCK=occ4`` at eight threads whatever ``THREADS`` says, and compares the DEF with ``release/occ4_1.0_final.sha256``. ``make release-occ4-cases`` shows it stopping on an export with a changed ``flow/config.tcl`` and on a DEF changed in one line. ``make release-occ_1200`` does the same for the speed grade's release 1.0 at commit 5871d01.
* ``make release-occ4-1.1`` (and ``release-occ_1200-1.1``) runs the release check on ``release/ID_1.1_build.txt``, exports that commit into ``build/releases/ID_1.1/src``, holds it to the commit file for file, and runs that tree's metal-only flow (``make eco-local eco-handoff-local BLOCK=ID``) on the rebuilt release 1.0 DEF, with occ_status of release 1.0's commit as the base of the comparison, and compares the ECO DEF with ``release/ID_1.1_eco.sha256``. The flow is release 1.3's, taken per block: the registers whose next state changed, the patch on the block's own spares (``flow/eco.tcl``, with the block's tap settings in ``flow/config.tcl``), the changed nets routed alone on M2 to M4 and spliced into the released DEF, the router's own check of the whole layout with repair rounds for the nets in a violation, extraction, timing in every mode and corner, netlist, GDS and views named by the block's cell.
* ``make eco-drc-windows DRC_LAYOUT=occ4_eco`` (or ``occ_1200_eco``) lists the windows that a release 1.1 change touches, compares the 1.0 and 1.1 GDS over every window grown by the deck's largest rule distance, with a planted shape that must fail it (``make eco-drc-compare-case``), and judges every window of the L: checked by a passed draw on the 1.1 DEF, unchanged and checked by a passed draw on the 1.0 DEF, or unreached with its cause.

DRC draws
=========

Sign-off checks 89 of the die's 441 windows of about 10 um in each run, weighted by the signal wiring in each, so windows over the macros come seldom. ``DRC_LAYOUT`` names the layout: ``occ_eco`` (release 1.3, the current eight-bank layout), ``occ4`` and ``occ_1200`` (the derivatives' releases 1.0), or ``occ4_eco`` and ``occ_1200_eco`` (their releases 1.1), each rebuilt from its commits.

* ``make drc-screen`` starts sign-off's DRC draw for seeds 1 to ``DRC_SCREEN_SEEDS`` (100), stops each once its 89 window clips are written, keeps each seed's windows in ``signoff/drc/LAYOUT_screen.json``, picks seeds that together reach every window that any screened seed reaches (``LAYOUT_seeds.txt``, ``LAYOUT_reached.txt``), and lists the windows that none reaches with their signal wiring and the macros over them (``LAYOUT_unreached.txt``). It fails while any window of the L is unreached.
* ``make drc-coverage`` runs the full draws of the picked seeds side by side (``DRC_JOBS`` draws of ``DRC_THREADS`` threads), skips each seed that ``signoff/drc/LAYOUT_draws.txt`` records as passed on a DEF with the same digest, and records each draw that passes with the windows that it checked, once they equal the screen's. ``make drc-windows`` then judges the recorded draws of the current DEF against the reached windows and draws ``build/signoff/LAYOUT_drc/windows.png``.

Other targets
=============

* ``make handoff`` writes the views for chip integration (``doc/integration.rst``), and ``make pin-table`` prints the pin table of the final layout.
* ``make hold-classes`` counts the hold buffers by the pin they serve, and ``make spare-picture`` draws the spares over the layout.
* ``make saturation-netlist`` loads the saturating counters near 0xFFFFFFFF through the scan chains of an ECO netlist (``SATURATION_NETLIST``, the block's by default), runs functional cycles and reads them back, and ``make saturation-netlist-case`` shows it failing on the base's final netlist (release 1.2's, or the derivative's release 1.0), whose counters wrap. ``make saturation-netlist-eco-case`` rewires a copy of the ECO netlist so that the increment registers take the ungated events, and the same run must fail on it.
* ``make model`` runs the Murphi protocol models (Debian package ``rumur``), outside CI.

Layout of the repository
========================

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``rtl/``
     - SystemVerilog RTL, one module per file
   * - ``tb/``
     - top-level testbench, SRAM models and the four-state check; ``tb/README.rst`` is the test plan
   * - ``model/``
     - bit-exact reference model, seed-table and test-case generators, model tests, Murphi protocol models
   * - ``tests/``
     - test inputs the project writes (``tests/cases``) and the scan shift bench
   * - ``constraints/``
     - SDC for the ``func`` and ``shift`` modes
   * - ``flow/``
     - floorplan, power grid, scan, placement, clock tree, routing, extraction, leakage recovery, hold ECO, timing reports and final stages, and release 1.3's metal-only ECO (``eco*.tcl``, ``eco_splice.py``)
   * - ``scripts/``
     - the project's own checks: floorplan and scan targets, Vt counts, port-register skew, the post-route timing targets, the spare cells, the release check, the DRC windows, and the port trace with the parasitics comparison
   * - ``signoff/``
     - sign-off configurations of the eight-bank flow (``occ.toml``), release 1.3 (``occ_eco.toml``) and the four-bank release (``occ4.toml``), the locked limits of the three blocks, the list of open items, and the DRC screens and recorded draws (``signoff/drc/``)
   * - ``designs/``
     - the four-bank derivative's design description (the eight-bank block's is ``design.json``)
   * - ``doc/``
     - specification, interface, floorplan, integration notes, model notes, design review
   * - ``runs/``
     - the table of runs and a record of each run that decided something
   * - ``release/``
     - what a rebuilt release must match: the commits, thread counts, tool versions and sign-off helper digests of release 1.2 and the four-bank release, and the digests of their final DEFs and of release 1.3's ECO DEF
   * - ``eco/``
     - release 1.3's changes to the RTL and the model as patches, kept as its record, and the scan-chain saturation testbench
   * - ``tools/``
     - everything that names a synthesis, layout, simulation or equivalence tool, with their versions (``tools/README.rst``)
