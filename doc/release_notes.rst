===========================
Rhodolite-OCC release notes
===========================

These notes hold the releases of the three hard macros, how each released layout
is built again, and the full list of what the checks leave out. The README
gives the current release of each block and its figures.

Releases
========

.. list-table::
   :header-rows: 1
   :widths: 10 6 11 9 12 52

   * - block
     - release
     - commit
     - run
     - verdict
     - main figures
   * - ``rhodolite_occ4``
     - 1.1
     - b8ca4d7
     - r30
     - SIGNOFF PASS, release
     - metal-only on 1.0: error counters stop at all ones; 63 spares used, 214 nets routed on M2 to M4, M5 to M9 unchanged; 33.3 mW, setup +15.4 ps at SS, hold +12.2 ps at FF, IR drop 1.51%
   * - ``rhodolite_occ_1200``
     - 1.0
     - 5871d01
     - r29
     - SIGNOFF PASS, release
     - the eight-bank block at 1.2 GHz (833 ps) in the same slot; 4,000 cycles per 1,000 pixels; 37.1 mW, 40,855 placed cells (1,465 spares), 6,779 um2 of cells, setup +16.0 ps at SS, hold +12.2 ps at FF, IR drop 1.68%
   * - ``rhodolite_occ4``
     - 1.0
     - f23234a
     - r26 (closed in r25)
     - SIGNOFF PASS, release
     - four 256x256 band SRAMs; 4,369 cycles per 1,000 pixels; 33.3 mW, 40,678 placed cells (1,360 spares), 6,815 um2 of cells, setup +15.4 ps at SS, hold +12.2 ps at FF, IR drop 1.51%
   * - ``rhodolite_occ``
     - 1.3
     - 22cb327 (first df2b31d)
     - r24 (first r22)
     - SIGNOFF PASS, release
     - metal-only: error counters stop at all ones; 60 spares used, 209 nets rerouted on M1 to M4, M5 to M9 unchanged; 35.3 mW, setup +15.1 ps at SS, hold +12.1 ps at FF; rebuilt from commits 837a4db and 569bb19
   * - ``rhodolite_occ``
     - 1.2
     - 837a4db
     - r20
     - SIGNOFF PASS, release
     - 35.3 mW, 39,933 placed cells (1,465 spares), 6,709 um2 of cells, setup +15.1 ps at SS, hold +12.1 ps at FF, IR drop 1.76%
   * - ``rhodolite_occ``
     - 1.1
     - 2b0fc38
     - r18
     - SIGNOFF PASS, release
     - 34.4 mW, 38,865 placed cells, 6,655 um2 of cells, setup +15.8 ps at SS, hold +12.4 ps at FF, IR drop 1.36%
   * - ``rhodolite_occ``
     - 1.0
     - 4e41682
     - r15
     - SIGNOFF PASS, release
     - 58.4 mW, 44,553 placed cells, 7,139 um2 of cells, setup +15.4 ps at SS, hold +12.1 ps at FF, IR drop 2.15%

Releases are named by their commit; the repository holds no tags.
Nothing is open in ``signoff/pending``.

How each layout is built
========================

No routed database is kept in the repository (``release/README.rst``).
Each released layout is built again from its own commit, exported from the
history with ``git archive``, at the thread count it was released at, and
held to its released digest; the current tree builds the rest.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - layout
     - built from
     - how
   * - ``rhodolite_occ`` release 1.2
     - commit 837a4db
     - ``make base-1.2``: the release check (history, eight threads, tool versions, sign-off helper digest), then that tree's own ``make final``; the DEF against ``release/occ_1.2_final.sha256``
   * - ``rhodolite_occ`` release 1.3
     - commit 569bb19, on release 1.2's rebuilt DEF
     - ``make release-1.3``: that tree's ECO and views; the ECO DEF against ``release/occ_1.3_eco.sha256``; signed off by ``signoff/occ_eco.toml``, with its own checks run in the export
   * - ``rhodolite_occ4`` release 1.0
     - commit f23234a
     - ``make release-occ4``: the release check on ``release/occ4_1.0_build.txt``, the export held to the commit file for file (``scripts/export_check.sh``), that tree's own ``make final handoff BLOCK=occ4`` at eight threads, and the DEF against ``release/occ4_1.0_final.sha256``; signed off by ``signoff/occ4.toml`` on the export's RTL, netlist, layout, constraints and fault patch, with its own checks run in the export; ``make release-occ4-cases`` stops a changed exported file and a changed DEF, each with its cause
   * - ``rhodolite_occ4`` release 1.1
     - commit b8ca4d7, on release 1.0's rebuilt DEF
     - ``make release-occ4-1.1``: the release check on ``release/occ4_1.1_build.txt``, the export held to its commit file for file, that tree's metal-only flow at eight threads with release 1.0's ``occ_status`` as the base of the comparison, and the ECO DEF against ``release/occ4_1.1_eco.sha256``; signed off by ``signoff/occ4_eco.toml`` with the frozen layers, with its own checks run in the export; ``make release-occ4-1.1-cases`` stops a changed exported file and a changed DEF
   * - ``rhodolite_occ_1200`` release 1.0
     - commit 5871d01
     - ``make release-occ_1200``, as the four-bank release 1.0 (since run r30; before, the current tree built it and its digest was checked); signed off by ``signoff/occ_1200.toml`` on the export
   * - the eight-bank flow of the current tree
     - the current ``rtl/``, ``flow/`` and ``constraints/``
     - ``make final``; the RTL saturates, so its layout is not release 1.2's and is no release; no sign-off configuration reads it. Its RTL is proved against release 1.3's netlist (``make counter-equivalence``), and release 1.2's netlist against its own RTL in its export (``make release-1.2-equivalence``)
   * - the four-bank flow of the current tree
     - the current ``rtl/``, ``flow/`` and ``constraints/``
     - ``make final BLOCK=occ4``; no sign-off configuration reads it; at commit f23234a and after it gave the released DEF

The released four-bank constraints source ``constraints/occ_common.sdc`` from the project root, so ``make release-occ4-export`` stops unless the current tree's copy equals the release's.
Before the four-bank release was rebuilt from its commit (run r27), it was built from the current tree and its digest was only recorded.

Release 1.3
===========

Release 1.3 is signed off, and it is rebuilt from commits (commit 22cb327, run r24, ``runs/r24_release.rst``).
It is release 1.2's layout with a metal-only change: the four error counters stop at 0xFFFFFFFF (``doc/specification.rst``, section Status counters), made on 60 spare cells with new wiring on M1 to M4, and no cell added, moved, removed or resized (``runs/r21_eco.rst``).
No routed database is kept in the repository.
``make signoff`` rebuilds release 1.2's final layout from its commit 837a4db, and release 1.3's change on it from commit 569bb19, and checks each DEF against its released digest (``release/README.rst``).
Run r24 did so from a clean checkout with an empty build folder and an empty HOME, gave SIGNOFF PASS on both releases (``signoff/occ.toml``, 30 checks, and ``signoff/occ_eco.toml``, 31 checks with the frozen check), and every check of the project's own passed on both; ``signoff run signoff/occ_eco.toml --release`` on that build then gave SIGNOFF PASS with no open item.
Release 1.3 was first released at commit df2b31d (run r22) from the committed DEF, and the rebuilt DEF is the same byte for byte.
Its port slack moves against release 1.2 are traced to their causes (run r23, ``runs/r23_rebuild.rst``), and seven DRC draws on its layout cover every window that the change touches (runs r23 and r24).
The commits after 22cb327 change documents and run records, and make the parasitics comparison name its neighbours in a fixed order.
Release 1.2 (commit 837a4db) keeps release 1.1's outline, floorplan, macros, pins, clocks, modes, RTL and function, and adds 1,465 spare cells for metal-only fixes (``doc/floorplan.rst``, section Spare cells).

The eight-bank RTL was frozen at commit 3418ef0 and changed for release 1.1's SRAM clock gates (commit 5d28c2c). Release 1.3's counter change was a patch in ``eco/``, and the RTL has since taken it, so every block built from it saturates (*Rhodolite-OCC specification*, section Counters by block and release).
The four-bank band was added beside it under the design define ``OCC_BANKS=4``. Since the counter fix the main-line RTL is proved against release 1.3's netlist, and release 1.2's netlist against its own RTL in its export (run r30).

Four-bank release 1.0
=====================

``rhodolite_occ4`` (sign-off configuration ``signoff/occ4.toml``, design description ``designs/occ4.json``) holds the same 262,144 band bits in four ``fakeram7_256x256`` macros.
A footprint row that crosses a 16-pixel word takes a six-cycle round of the splat, so the depth input takes one pixel per four to six cycles: 4,369 cycles per 1,000 pixels on the bench's sustained workload against the limit of 6,000, and 240 Hz at full size while at most 22.8% of footprints cross a word (``doc/integration.rst``).
Its outline, notch, pins, layers, supply connection points, ports, clocks, modes and budgets are the eight-bank block's, which ``make compare-blocks BLOCK=occ4`` checks on the hand-off views.
Its layout was closed in run r25 (``runs/r25_occ4.rst``) and released as 1.0 at commit f23234a by run r26 (``runs/r26_release.rst``): from a clean checkout with an empty build folder and an empty HOME, ``make signoff`` gave SIGNOFF PASS on ``occ`` (30 checks), ``occ_eco`` (31) and ``occ4`` (30) with every own check passing, and ``signoff run signoff/occ4.toml --release`` then gave SIGNOFF PASS with no open item. Every goal of its limits is met, and its DEF is the same byte for byte in both runs (``release/occ4_1.0_final.sha256``).
The commits up to run r26 changed documents, run records and the DRC screen script only.
Its DRC draws check every window of the L that 100 screened seeds reach, but 23 that none reaches (run r27, see Limits).

Since run r27 the layout is rebuilt from commit f23234a (``make release-occ4``), and ``make signoff`` signs it off and runs its own checks on that layout.

Four-bank release 1.1
=====================

``rhodolite_occ4`` release 1.1 (commit b8ca4d7, run r30, ``runs/r30_derivatives.rst``) stops the four error counters at all ones, as a metal-only change on release 1.0's layout made by release 1.3's flow taken per block: 63 of the block's own spares, 214 nets routed on M2 to M4, no cell added, moved, removed or resized, and M5 to M9 as released. Counter 7's increment register stands 175 um from the status rows, so its gate stands in the general cluster beside the register and one not-full signal, driven by the row's inverter, crosses to it. Sign-off on the export gives SIGNOFF PASS with the frozen check; setup (+15.4 ps at SS), hold (+12.2 ps at FF), power, IR drop, size and the Vt mix are release 1.0's within 0.6 ps and 0.01 mW. Its DEF is 6a5f75e7...fc275396 at four, six and eight threads.

Speed grade release 1.1 (not released)
======================================

The speed grade's metal-only change did not close in run r30. At 833 ps the increment register's QN starts each counter's carry chain, so the look-ahead reads bit 0's next value (the adder's sum at bit 0's D, equal to bit 0 or the increment, since a core reset holds the event low) instead of tapping the QN. That version routed clean at +13.9 ps of setup, but counter 8's event crosses 97 um from a weak driver to its gate in the status row, with 430 ps of slew against the 320 ps limit. Its gate beside the register, and a buffer beside the event's driver, each left the route of the change with violations in the status rows after the repair rounds. The main-line layout of the speed grade, synthesized at 833 ps with the saturating counters, signs off without any metal-only change (run r32), so the change is no longer needed. Its settings (the last attempt's in ``flow/config.tcl``), ``signoff/occ_1200_eco.toml`` and the ``release-occ_1200-1.1`` targets stay in the tree, outside ``make signoff`` and CI, and run as at commit da1ae4a.

Speed grade release 1.0
=======================

``rhodolite_occ_1200`` release 1.0 (commit 5871d01, run r29) is the eight-bank block with ``core_clk`` at 833 ps in the same slot (*Rhodolite-OCC specification*, section 1.2 GHz speed grade).
It has release 1.2's function, so all ten counters wrap (*Rhodolite-OCC specification*, section Counters by block and release). Since run r30 it is rebuilt from its commit, which gave its released DEF.
Its synthesis ran at 888 ps, because the synthesis script of its commit read only the mode's constraints and not the speed grade's period file, so its netlist is the eight-bank block's. Placement, the tree, routing, the repairs and sign-off ran at 833 ps, and every signed-off figure is at 833 ps. Its build record gives both periods.

Clock-tree power
----------------

Sign-off gives the speed grade 3.36 mW of clock-tree power at the workload at TT, against 3.96 mW for release 1.3, although its clock is 6.6% faster (run r29).
The figure is right.
Sign-off's power check alone (``--only power``), run again on both layouts as rebuilt from their commits, gives the same figures (37.085 and 35.292 mW in all, 3.357 and 3.957 mW in the clock tree), and the difference lies in the trees themselves:

* The workload runs at each block's own period, 833 ps and 888 ps, as the activity of the clock port shows (2.398 and 2.252 x 10^9 transitions a second).
* Gating is the same per cycle. The 88 core-clock gates are open in 23.6% of the cycles in both runs, each within 0.3 points, so the gated subtrees cost 0.87 pJ a cycle in both.
* Both trees use the same SLVT buffers and the same 104 RVT ``ICGx1`` gates, and the 78 register gates hold 7,001 registers in both, 54 at the median.

Sign-off's clock group holds the tree buffers and the gates, with the nets that they drive. ``scripts/clock_tree.tcl`` splits it by part, from the final DEF, the flow's parasitics and sign-off's power of each instance:

.. list-table:: Clock-tree power by part at the workload at TT
   :header-rows: 1

   * - part
     - release 1.3
     - speed grade 1.0
   * - trunk of ``core_clk``, from the port to the 88 gates and the 1,659 ungated registers
     - 343 buffers (231 BUFx4, 28 BUFx8, 83 BUFx12f, the BUFx16f root), 6,761 um, 2,237 fF
     - 162 buffers (85 BUFx4, 20 BUFx8, 56 BUFx12f, the BUFx16f root), 6,962 um, 2,122 fF
   * - trunk, internal and switching power
     - 1.534 and 1.233 mW
     - 0.876 and 1.245 mW
   * - 78 register gates and their subtrees
     - 318 buffers, 0.978 mW
     - 306 buffers, 1.035 mW
   * - 10 SRAM gates and their 20 buffers
     - 0.084 mW
     - 0.090 mW
   * - ``hclk`` tree and its 16 gates
     - 153 buffers, 0.121 mW
     - 153 buffers, 0.108 mW
   * - clock tree in all
     - 3.957 mW
     - 3.357 mW

The trunk toggles every cycle and carries the whole difference.
Its wires and pins switch as the clock and their capacitance predict, 5% less capacitance at 6.6% more frequency.
The speed grade's trunk has 181 fewer buffers, and their internal power, 0.66 mW, is the difference.
Release 1.2's tree, which release 1.3 keeps, splits the trunk's 1,747 sinks (the registers, 91 of them spare flops, and the gates) into 244 leaf nets of 7.2 sinks on average, 12.3 um across, where the speed grade's tree has 127 of 13.8 sinks, 27.4 um across.

The difference comes with the placement, not the period.
We ran the clock-tree stage up to the tree builder's report on both placements at both periods: release 1.2's placement gives 670 ``core_clk`` buffers at 888 ps and at 833 ps, as released, and the speed grade's gives 477 at 833 ps, as released, and 489 at 888 ps.
At 1.2 GHz release 1.2's tree would draw about 4.2 mW, so the speed grade's tree costs 20% less per cycle, and none of its figures needs correcting.

Capacitances and wire lengths come from the flow's extraction, because sign-off's own parasitics were not kept.
No setting asks the tree builder for fewer leaves. A tree with the speed grade's leaves would save the eight-bank layout about 0.6 mW, which no run has tried.

Release runs
============

A release run starts from a clean checkout of the release commit with an empty build folder and an empty HOME, runs ``make signoff`` and then ``signoff run CONFIG --release`` and, separately, ``--record`` (sign-off refuses both flags together).
The four-bank sign-off bench's eleven runs simulate for 18.9 s and its check takes 36 s with the compile, against a bar of 40 s, on an otherwise idle machine (run r27); under DRC draws it took 38 s in run r26.
``make signoff`` runs its sign-off checks one after another, so a release run keeps clear of the bar by running alone: no DRC draws or other builds beside it.

Limits
======

The list below is the eight-bank block's unless it names the derivative, whose own limits follow it.

* DRC: sign-off checks 89 of the die's 441 windows in each run, weighted by signal wiring, and does not judge 68,832 markers in 16 rules that stock blocks break too. On release 1.3's layout, 100 screened seeds reach 363 of the 385 windows of the L; 19 recorded full draws check 301 of them and every window that the change touches is checked (runs r23, r24 and r27), while 62 reached windows wait for the 34 picked draws not yet run (``signoff/drc/occ_eco_seeds.txt``). Outside the change's 29 windows these checks hold for release 1.2's layout too. 22 windows are reached by no screened seed (``signoff/drc/occ_eco_unreached.txt``: 18 over SRAMs, 8 of them with no signal wiring, and 4 over standard cells).
* Release 1.3's change taps the QN of the counters' low bits, which start the carry chains, so it was mapped with bits 3 to 0 in the general clusters beside them and bit 0, and bit 1 of ``DEPTH_FRAMING``, read after the adders' own inverters (``runs/r21_eco.rst``). Its worst new load leaves 15.6 ps of setup through the tapped nets at SS.
* Four event nets of release 1.3 keep, as released, their wiring above M4 to the increment registers' old D pins, which now ends nowhere (four dead ends). The frozen layers require it.
* A framing counter held at 0xFFFFFFFF no longer raises the framing interrupt (``doc/integration.rst``). From states that only scan shift can load, an error counter can still wrap once; the core reset after shift clears them (``doc/specification.rst``, section Status counters).
* Release 1.3's comparison of the changed registers stands in with Yosys's equivalence passes on the status unit, because the equivalence tool ended undecided on release 1.2's netlist against the patched RTL (``tools/README.rst``); sign-off's equivalence proof of the ECO netlist is unaffected.
* Row stretches too narrow for a spare cluster (the 2.1 um gaps beside some banks, 168.5 um of the rows sampled) are left out of the spares' distance rule.
* SRAM timing, power and the IR drop rest on the SRAMs' typical-only views, so those figures are estimates. The GDS holds each SRAM as an empty cell.
* The SRAM clock offset is built by an option of the place-and-route tool's own tree builder (``tools/README.rst``), which reaches it partly by making every register later: the registers' mean arrival at SS is about 25 ps later than in release 1.0. An early SRAM branch was tried in release 1.2 and missed the window at FF for the three SRAMs farthest from the root (``runs/r19_spares.rst``). The clock-tree stage and every post-route timing session fail when an SRAM pin falls outside the offset's window, and ``make sram-clock-case`` shows the stage failing without the option.
* The read-data rule (``tb/occ_sram_read_rules.sv``) is bound to the three registers that take SRAM read data, by name; a new such register needs its own binding.
* After scan shift both resets must be applied together. A core reset alone leaves the fabric as shifted, which ``make scan-core-reset`` shows; the bench checks that the core becomes ready, and does not stream a frame after a core reset alone.
* Four control mutants (96, 97, 102 and 110) survive the sign-off's mutant run, whose bench may not reach the internal registers and SRAM ports whose rules they break. The project's rule run on the RTL catches all four (``make rules-mutants``, ``tb/README.rst``); mutant 97 only from the unknown power-up state.
* The full-size frame run has no reset, back-pressure or input gap; the short bench runs cover those.
* The bank pipeline model is cut down to two band rows and one row group (``doc/model_checking.rst``).
* The lower line buffer reaches 20.5 um below the notch edge (``doc/floorplan.rst``).
* Synthesis does not steer the fabric domain to RVT by itself; the Vt mix comes from synthesis and the recovery stage.
* The RTL and the model carry release 1.3's counter change, so the flow from the RTL no longer builds release 1.2's layout. Releases 1.2 and 1.3 are built only from their commits, and ``eco/`` keeps release 1.3's patches as released.
* The abstract's ``SIZE`` is the bounding box, since the kit's technology LEF has no overlap layer; its obstructions leave the notch free (``doc/integration.rst``).
* Both releases are rebuilt from their commits, so a clone without the whole history, another thread count, another version of the synthesis or layout tool, or a changed sign-off helper stops the rebuild with its cause (``make release-cases``). If the tools change, release 1.2 can no longer be reproduced and the next metal-only fix must start from a new base release.
* Release 1.3's port slacks moved by up to 7.6 ps against release 1.2's. Part of each move comes from the port budgets' reference register, which the sign-off helper picks again in each run; the rest is the coupling of new wires to nets that the change did not touch (run r23). One untouched net (``net230``) differs by 0.19 aF between the two layouts' parasitics with no cause found.
* The project's own timing sessions read the kit's stock flop Liberty, whose clock-gate arc is conditioned on the enable, while sign-off's copies drop the condition. In shift mode the project's mean core clock arrival at SS is 1.7 ps later than sign-off's, so the project's shift-mode port figures differ slightly from sign-off's (run r23).
* No ATPG was run, and the SoC's flat timing was not run, for either block.

The four-bank derivative adds these:

* DRC: 47 recorded full draws check all 362 windows of the L that 100 screened seeds reach (run r27). 23 windows are reached by no screened seed and stay unchecked (``signoff/drc/occ4_unreached.txt``: 16 over SRAMs, 3 of them with no signal wiring, and 7 over standard cells at the edges and by the notch).
* A DRC window clip is named by the median of its shape centres. On one screened draw this agreed in 88 of 89 clips with the window that every shape's extent allows, and left one clip without a consistent window, so a clip named wrongly could mark an unchecked window as checked (run r27).
* Global routing ends with 308 edges over the 25%-derated capacity (124 before the reprojection was held to the west arm's north part), mostly over the upper line buffer and the inner corner; none is over the real capacity and the router leaves no violation.
* The SRAM figures rest on typical-only views, and the IR drop takes 3.0 mW for each 256x256 macro, which the requirements do not give (``doc/specification.rst``, section Four-bank derivative). A 256x256 bank works on about 52% of the core edges at the workload, against 35% for a 256x128 bank.
* The reprojection's placement region was chosen from one run, and two other regions that were tried lost timing at placement (``doc/floorplan.rst``).
* The eye FIFO reads its last entry for the two pointer values past its six entries, which never occur; the undefined read had left the equivalence proof undecided.
* A planted one-gate change in the derivative's netlist ends the equivalence proof undecided (exit 2) rather than NOT-EQUIVALENT; ``make equivalence`` fails on it all the same.
* Four control mutants of sign-off's draw on the derivative (event base, first row, bank sweep in reset, lead rows) survive its bench, as at eight banks; the rule runs catch them (``make rules-mutants BLOCK=occ4``, ``tests/mutants_occ4``).
* A seeded RTL fault that drops the FIFO from the frame-start condition is not caught, because the splat's busy count, reloaded at every FIFO take, already covers it (``tb/README.rst``).
* The round-length runs read a round's length at the depth port, once the FIFO is full, since the bench may not look inside the block.
* The bank model of the derivative has one bank, one splat depth and no core reset in mid-run, and the FIFO's fill is checked in a model of its own (``doc/model_checking.rst``).
* The four-bank sign-off bench simulates about 5% longer than the eight-bank one: its check takes 36 s with the compile on an idle machine (18.9 s of simulation) against the 40 s bar, and took 38 s on a loaded one (runs r26 and r27); a release run must run alone.
