=====================================================================
Run r30: error counters in every block, four-bank release 1.1
=====================================================================

Run r30 brings release 1.3's counter fix into the main-line RTL and makes it
a metal-only release 1.1 of the four-bank block at commit b8ca4d7. The speed
grade's release 1.0 is rebuilt from its commit, and its own metal-only
change did not close in this run, so its current release stays 1.0. The run
holds these parts:

* the speed grade's release 1.0 rebuilt from commit 5871d01 (``make
  release-occ_1200``) before any shared file changed, signed off on that
  layout and checked in its export;
* the main-line RTL and model with the saturating counters, the saturation
  benches of all three blocks in CI, and the proofs against releases 1.2 and
  1.3;
* release 1.3's metal-only flow taken per block, and the four-bank change
  made with it in an export of its own commit, signed off and checked;
* the speed grade's change, in five attempts;
* DRC draws: the four-bank change's windows, and the speed grade's and
  release 1.3's picked draws beside the rest.

``make signoff`` as it now stands ran once from a clean checkout of commit
d7a01e1 placed beside the locked files, with an empty build
folder and an empty HOME, at eight threads and with DRC draws beside it: 86
minutes (5,180 s). It gave SIGNOFF PASS on ``occ_eco`` (31 checks),
``occ4_eco`` (31, the lock check among them) and ``occ_1200`` (30), and every
own check passed and rejected its planted input, but for the listed miss
below, so it exited 1. ``signoff run signoff/occ4_eco.toml --release`` on that
build then gave SIGNOFF PASS with ``release: true``. This is not the release
run of the counter fix as a whole, which waits for the speed grade's change.

.. image:: r30_occ4_eco.png
   :width: 300
   :alt: The four-bank change over the released layout: new wiring on M2 to M4 from the counters along the south edge to the status rows and up to the increment registers

Speed grade release 1.0 from its commit
=======================================

``release/occ_1200_1.0_build.txt`` records commit 5871d01, eight threads,
the tool versions and the sign-off helper's digest, as the four-bank record
does. The export held to the commit file for file (394 files) and that
tree's ``make final handoff BLOCK=occ_1200`` gave the released DEF,
e8f31112...cdb6223a, twice (the second after a change to the release
environment's variables). ``make release-occ_1200-cases`` stopped an export
with a changed ``flow/config.tcl`` and a DEF changed in one line, each with
its cause. ``signoff run signoff/occ_1200.toml`` on the export gave
SIGNOFF PASS with 30 checks at commit b9fcd3b, and its own checks in the
export (``make release-occ_1200-checks``, as released at 5871d01, with
release 1.3 as the slot's reference) passed, each planted case rejected:
scan shift, the scan frame, the core reset after shift, spares, the
four-state check, the full-size frames, the rule runs and mutants, the
floorplan, port skew, the abstract, the timing targets, the SRAM window, the
Vt mix, the block comparison and the equivalence proof.

Counter fix in the main line
============================

``rtl/occ_status.sv`` carries release 1.3's look-ahead, and the reference
model its rule with the counter tests. The locked bench passes unchanged
(4,000 / 40 / 14,380, coverage 1,103 of 1,106 lines, mutants 30 of 30).
``make saturation saturation-case`` runs in CI on the eight-bank RTL, with
``OCC_BANKS=4`` and with ``OCC_CORE_MHZ=1200``; each passes, and each
planted copy with ``OVERLAY_FRAMING`` out of the saturating set fails with
``SATURATION FAIL: 148 errors, first: OVERLAY_FRAMING is 0x00000000``.
Release 1.3's patches now apply only in its export (``make
release-1.3-model``: 12 counter tests, SATURATION PASS).

.. list-table:: Proofs
   :header-rows: 1

   * - proof
     - verdict
     - planted case
   * - main-line RTL against release 1.3's ECO netlist (``make counter-equivalence``)
     - EQUIVALENT, 10 s
     - RTL counting in steps of two: NOT-EQUIVALENT, 96 s
   * - release 1.2's netlist against its own RTL, in its export (``make release-1.2-equivalence``)
     - EQUIVALENT, 11 s
     - its RTL counting in steps of two: NOT-EQUIVALENT, 96 s
   * - release 1.2's netlist against the main-line RTL (``make counter-equivalence-release-1.2``)
     - INCONCLUSIVE after about 500 s: listed miss
     - (this is the planted case)

The last proof is meant to fail and does not: the two designs differ only
at a count of all ones, 2^32 events after a reset, and the checker finds
neither a trace nor a relation. Five other settings ended the same way
(``tools/README.rst``). The case stays in ``make signoff`` as a listed miss.

The metal-only flow per block
=============================

``make eco-local BLOCK=occ4`` (or ``occ_1200``) takes release 1.3's flow:
the base is the block's rebuilt release 1.0 DEF, checked against its digest;
the changed registers come from release 1.0's ``occ_status`` against this
tree's; the netlist proved is the block's synthesis of this tree. Three
faults of the flow showed up on the derivatives and were fixed:

* A spare taken from a cluster other than the bit-0 cluster kept its input
  on the cluster's tie net as well as on its new net, because the tie net
  was not listed as changed. The router then found no access to those pins,
  and one netlist had a buffer reading the tie-low net (the saturation bench
  caught it: DEPTH_FRAMING never counted). Every net that a pin leaves is now
  listed as changed.
* Routing every changed net again after a violation moved every route and
  diverged (15, 105, 423 violations). A repair round now routes only the
  nets in a violation again, from the patched layout's entries, with free-
  layer neighbours, and holds the rest as they stand.
* A first routing that the router stops while its count still falls is
  continued by a further call (the count no longer falling ends it).

Four-bank release 1.1
=====================

At 888 ps the tapped carry chains keep their slack, and the taps of release
1.3 serve, but counter 7's increment register stands 175 um from the
status rows, beside its event's NOR2x1.

.. list-table:: Four-bank change, attempts
   :header-rows: 1

   * - attempt
     - counter 7's gate
     - setup at SS
     - sign-off's electrical check
   * - 1
     - in the status row, as release 1.3
     - -99.6 ps (the event crosses 175 um twice)
     - not run
   * - 2
     - in the row, its event buffered beside its driver
     - -25.4 ps
     - not run
   * - 3
     - beside the increment register, the two not-full groups crossing
     - +15.05 ps
     - slew 0.66 ns on the gate's A pins, 23.8 fF on a NAND4xp25
   * - 4 (released)
     - beside the increment register, one not-full signal made in the row by a NOR2 and driven across by the row's inverter
     - +15.0 ps
     - pass

In the export of commit b8ca4d7 at eight threads, the change used 63 spares,
routed 214 nets on M2 to M4 (the router's check then found 11 violations on
4 nets, and one repair round cleared them, routing one neighbouring net
again with its pins), and gave the same DEF as the working build at four and
six threads: 6a5f75e7...fc275396 (``release/occ4_1.1_eco.sha256``).

.. list-table:: Four-bank release 1.0 and 1.1
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - spares used, nets routed
     - none
     - 63, 214 (152 base nets rewired, 63 added)
   * - setup at SS, functional / shift
     - +15.4 / +579.0 ps
     - +15.4 / +579.0 ps
   * - hold at FF, functional / shift
     - +12.2 / +12.2 ps
     - +12.2 / +12.2 ps
   * - setup at FF, hold at SS (functional)
     - +225.5, +30.6 ps
     - +224.9, +30.6 ps
   * - new paths at SS: through the gates, through the tapped nets
     -
     - +293.1 ps, +15.0 ps setup; +122.2 ps, +68.2 ps hold
   * - power at the workload (TT)
     - 33.27 mW
     - 33.27 mW
   * - IR drop
     - 1.511%
     - 1.512%
   * - wire length, vias
     - 513,541 um, 455,063
     - 518,167 um, 458,679
   * - placed cells, cell area
     - 40,678, 6,814.9 um2
     - 40,678, 6,814.9 um2
   * - Vt mix
     - SLVT 16.4%
     - SLVT 16.4%

Sign-off's figures of both columns come from ``signoff run`` on the two
exports in this run. ``signoff run signoff/occ4_eco.toml`` gave every check
but ``record`` on its first run (30 passed), and the run with ``--record``
gave SIGNOFF PASS with 30 checks, the frozen check among them, and wrote
its rows of ``runs/signoff.csv``. Its own checks in the export (``make
release-occ4-1.1-checks``) passed, each planted case rejected: the ECO check
(267 pins moved, 152 nets rewired, 63 added; a moved scan pin and a second
driver rejected), the spare check (63 used, every row point within 18.4 um),
scan shift (16 chains; a cut chain rejected), the saturation through the
scan chains (its ungated copy and release 1.0's netlist rejected with 28
errors on the saturating counters only), port skew, the abstract, the timing
targets and the Vt mix. ``make release-occ4-1.1-cases`` stopped a changed
``flow/config.tcl`` in the export and a DEF changed in one line.

Speed grade: the change does not close yet
==========================================

At 833 ps the increment register's QN starts each counter's carry chain, so
a tap on it costs the chain directly.

.. list-table:: Speed-grade change, attempts
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 1
     - release 1.3's taps
     - -2.7 ps at SS: counter 4's increment tap ran 42 um to the cluster beside bit 0, and its carry chain to ``counters[142]`` had 25.3 ps before the change
   * - 2
     - the increment's inverter beside its register
     - +9.1 ps: the inverter's pin alone adds 1.7 fF to the QN and 16 ps to the chain
   * - 3
     - the look-ahead reads bit 0's next value (the adder's sum at bit 0's D) in place of the increment, ``eco_low_bit_next``; equal since a core reset holds the event low
     - routed clean, +13.9 ps at SS, +12.2 ps hold at FF (commit a664381); sign-off's electrical check failed on 430 ps of slew at counter 8's gate, whose event crosses 97 um from a weak driver
   * - 4
     - counter 8's gate beside its register
     - the first routing left 119 violations and repair diverged
   * - 5
     - counter 8's event buffered beside its driver
     - the first routing left 15 violations in the status rows, and six repair rounds left 15, 3, 10, 8, 5, 6 and 2

The settings of attempt 5 stand in ``flow/config.tcl``. Attempt 3's routing
was clean, so a buffer added as a second step on that routed change, with
every other net held, is the next well-founded try; failing that, the speed
grade's release 1.1 becomes an all-layer release from the main-line RTL. The main-line flow at 833 ps stopped at the clock-tree stage
on its first try, with bank 1's SRAM pin 31.8 ps ahead at FF against the
32 ps floor.

Clock-tree power and SRAM windows
=================================

The speed grade's 3.36 mW of clock-tree power against release 1.3's
3.96 mW is right: both runs take their own period, gating is the same per
cycle, and the speed grade's ungated trunk has 162 buffers against 343, so
its internal power is 0.66 mW lower. The tree builder gives release 1.2's
placement 670 ``core_clk`` buffers at both periods and the speed grade's
477 and 489 (*Rhodolite-OCC release notes*, section Clock-tree power).
Each block's SRAM clock window is now the pair of ends that its own
released layout gives (eight banks 49 to 80 ps, four banks 34 to 89 ps,
speed grade 54 to 85 ps at SS), derived in *Rhodolite-OCC floorplan notes*.

DRC
===

``make eco-drc-windows DRC_LAYOUT=occ4_eco`` on release 1.1:

.. code-block:: text

   ECO WINDOWS 53 windows touched: 8395 statements added, 1028 removed, 63 spares
   LAYOUT COMPARE: halo 30 um, the largest rule distance of .../asap7.lydrc (ACTIVE.LUP.1)
   LAYOUT COMPARE PASS: all differing shapes lie in the 53 windows of .../change_windows.txt
   LAYOUT COMPARE FAIL: window (0,20), which the change does not touch, holds 1 differing shape (planted)
   ECO DRC WINDOWS: 191 of the 385 windows unchanged within the halo (30 um), 174 of them checked by passed draws of the released DEF

Seeds 74, 46, 30, 100 and 4 reach all 53 windows of the change in release
1.0's screen, and their full draws on release 1.1 passed DRC (about 53
minutes each at three threads under load). Three of them drew two windows
other than release 1.0's screen gave, so the record refused them until 100
seeds were screened on release 1.1's own layout (``make drc-screen
DRC_LAYOUT=occ4_eco``): it reaches 362 of the 385 windows, all 53 of the
change among them, and the five draws were then recorded. They check 52 of
the 53; window (4,9), which seed 46 reached only on release 1.0, is checked
by seed 71's draw, which passed too (48 minutes). The six draws check 213
windows of release 1.1 and every window of the change; 174 windows unchanged
within the 30 um halo keep release 1.0's draws, 75 reached windows wait for
draws on release 1.1, and 23 are reached by no seed. The 30 um halo comes from a
latch-up rule on device layers that a metal-only change cannot alter; the
rules of M1 to M4 and V1 to V3 reach less than 0.1 um, and a halo that
follows the changed layers would keep about 323 windows unchanged. We kept
the deck's largest distance.

On the speed grade's release 1.0, 28 more picked draws passed (53 of 54),
about 75 minutes each at three threads under load, and the recorded draws
check 361 of the 362 reached windows; (0,15) remains, for the last picked
draw. Release 1.3's 34 picked draws did not start. On a trial of the speed
grade's change, one touched window, (5,5), was reached by none of the 100
screened seeds; the screen was not widened, since that change was not
released.

Not checked
===========

* ``--record`` was not run again from the clean checkout; the row written
  in the working build stands for the same DEF.
* The proof of the main-line RTL against release 1.2's netlist ends without
  a verdict (listed miss).
* The derivatives' netlists were not run through the full-size frames, the
  four-state check or the rule runs after the change; the saturation runs
  through the scan chains and scan shift were.
