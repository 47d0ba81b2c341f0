=====================================
Rhodolite-OCC building and checking
=====================================

What each make target builds or checks. The README names the test command
and the commands most used; ``tools/README.rst`` names the tool behind
each step.

Blocks
======

``BLOCK`` (``blocks.mk``) chooses the block for every flow and simulation target: ``occ``, the eight-bank block and the default, builds under ``build/``, and ``occ4`` under ``build/occ4/``, with the define ``OCC_BANKS=4``, the 256x256 bank views and the bench define ``OCC_TB_BANKS=4``.
``CORE_PERIOD_NS`` is the block's target core clock period (1 / 1.125 GHz for both blocks), which the full-size frame run takes as its clock and its 240 Hz budget.

Continuous integration
======================

The test command is ``.ci/run``, which installs what it uses and runs ``make ci``:

* the reference model's tests;
* ``signoff run signoff/occ.toml --only lock,design,bench,coverage,mutants``, and the same for ``signoff/occ4.toml`` on the four-bank release's exported RTL (``make release-occ4-export`` first);
* the four-bank four-state check and rule runs on the current tree;
* the flow through global placement with its equivalence proof, ``signoff run --early`` on the placed DEF and the floorplan check with its planted case;
* the four-state control-output check and the rule assertions on the RTL with their planted mutants;
* release 1.3's saturating counters in patched copies of the model and the RTL (``make eco-model``, ``make saturation``).

CI does not route, so the layouts and their checks run in ``make signoff`` only. It ends with one line ``N passed, N failed``.

Sign-off
========

``make signoff`` builds every stage of the eight-bank block from a clean checkout to GDS, the hold ECO included, rebuilds release 1.2, release 1.3, the four-bank release 1.0 and the 1.2 GHz speed grade's release 1.0 from their commits, and runs the full sign-off of the four configurations (``signoff/occ.toml``, ``signoff/occ_eco.toml``, ``signoff/occ4.toml``, ``signoff/occ_1200.toml``). It then runs the project's own checks, each with a planted bad input that it must reject:

* scan shift, a frame after random scan shift and a core reset alone after scan shift, on the final netlist;
* the four-state check, the full-size frame run and the rule runs;
* the floorplan, port-skew, abstract, timing-target, SRAM clock offset (the tree stage without the offset, and with the pins asked 60 ps beyond the window's top end), spare-cell and Vt-mix checks;
* for the eight-bank block, the proof of its netlist against release 1.2's RTL with a planted changed copy (``make base-equivalence``);
* for the speed grade's release 1.0, in its export (``make release-occ_1200-checks``): all of the above as released at 5871d01 on its own layout and netlist, the comparison of its abstract, pins and straps with release 1.3's (``make compare-blocks``), and the proof of its placed netlist against its RTL under its define (``make equivalence``); and the rebuild's planted cases (``make release-occ_1200-cases``);
* for release 1.3, in its export: the ECO check, the spare check against the ECO's used list, scan shift and saturation on the ECO netlist, port skew, the abstract and the timing targets; the release check's planted cases (``make release-cases``); and the port trace with the parasitics comparison and its planted case (``make eco-port-trace``);
* for the four-bank release, in its export (``make release-occ4-checks``): the checks above as released at f23234a, the comparison of its abstract, pins and straps with release 1.3's and its planted moved pin (``make compare-blocks``), its own equivalence proof, and the round-length runs with their planted cases; and the rebuild's planted cases (``make release-occ4-cases``).

All run even when one fails, and any failure fails.

Released layouts
================

* ``make base-1.2`` checks that commit 837a4db is in the history and that the thread count, the tool versions and the sign-off helper are the release's, exports that commit into ``build/releases/1.2/src``, runs its own flow at eight threads and compares the DEF with release 1.2's digest. A clone without the whole history can't rebuild a release. ``make release-cases`` shows the check stopping a wrong thread count, a changed tool version, a changed helper and a shallow clone, each with its cause.
* ``make release-1.3`` (or ``make eco``) exports the commit named by ``ECO_COMMIT`` in the Makefile (569bb19) into ``build/releases/1.3/src`` and runs its ECO on the rebuilt release 1.2 DEF, with that commit's scripts, constraints and ``eco/`` patches, and compares the ECO DEF with run r22's digest. The ECO itself is the patched synthesis, the comparison of the status unit, the patch on spares, the routing rounds, the splice, extraction, timing in every mode and corner, netlist and GDS. The views are written to ``build/releases/1.3/build/eco/handoff/``, and ``make eco-checks`` runs its own checks in the same export. ``make eco-drc-coverage`` runs the DRC draws of ``ECO_DRC_SEEDS`` and checks that together they cover every 10 um window that the change's wiring or its used spares touch. ``make eco-port-trace`` traces the port paths of release 1.2 and 1.3 stage by stage and compares the parasitics of the nets that the change did not touch.
* ``make release-table`` prints release 1.3 against the speed grade from the build that ``make signoff`` leaves: cells, area, power by group and leakage, setup and hold in both modes at each corner, port slacks, IR drop, Vt mix and the SRAM clock offset.
* ``make release-occ4`` runs the release check on ``release/occ4_1.0_build.txt``, exports commit f23234a into ``build/releases/occ4/src``, holds the export to the commit file for file, runs that tree's own ``make final handoff BLOCK=occ4`` at eight threads whatever ``THREADS`` says, and compares the DEF with ``release/occ4_1.0_final.sha256``. ``make release-occ4-cases`` shows it stopping on an export with a changed ``flow/config.tcl`` and on a DEF changed in one line.

DRC draws
=========

Sign-off checks 89 of the die's 441 windows of about 10 um in each run, weighted by the signal wiring in each, so windows over the macros come seldom. ``DRC_LAYOUT`` names the layout: ``occ_eco`` (release 1.3, the current eight-bank layout), ``occ4`` (the four-bank release 1.0) or ``occ_1200`` (the speed grade, built by the current flow).

* ``make drc-screen`` starts sign-off's DRC draw for seeds 1 to ``DRC_SCREEN_SEEDS`` (100), stops each once its 89 window clips are written, keeps each seed's windows in ``signoff/drc/LAYOUT_screen.json``, picks seeds that together reach every window that any screened seed reaches (``LAYOUT_seeds.txt``, ``LAYOUT_reached.txt``), and lists the windows that none reaches with their signal wiring and the macros over them (``LAYOUT_unreached.txt``). It fails while any window of the L is unreached.
* ``make drc-coverage`` runs the full draws of the picked seeds side by side (``DRC_JOBS`` draws of ``DRC_THREADS`` threads), skips each seed that ``signoff/drc/LAYOUT_draws.txt`` records as passed on a DEF with the same digest, and records each draw that passes with the windows that it checked, once they equal the screen's. ``make drc-windows`` then judges the recorded draws of the current DEF against the reached windows and draws ``build/signoff/LAYOUT_drc/windows.png``.

Other targets
=============

* ``make handoff`` writes the views for chip integration (``doc/integration.rst``), and ``make pin-table`` prints the pin table of the final layout.
* ``make hold-classes`` counts the hold buffers by the pin they serve, and ``make spare-picture`` draws the spares over the layout.
* ``make saturation-netlist`` loads release 1.3's counters near 0xFFFFFFFF through the scan chains of the ECO netlist (``SATURATION_NETLIST``), runs functional cycles and reads them back, and ``make saturation-netlist-case`` shows it failing on release 1.2's final netlist, whose counters wrap. ``make saturation-netlist-eco-case`` rewires a copy of the ECO netlist so that the increment registers take the ungated events, and the same run must fail on it.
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
     - release 1.3's changes to the RTL and the model as patches, and its saturation testbenches
   * - ``tools/``
     - everything that names a synthesis, layout, simulation or equivalence tool, with their versions (``tools/README.rst``)
