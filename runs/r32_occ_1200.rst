================================================================================
Run r32: the speed grade synthesized at 833 ps, and the assertions in scan shift
================================================================================

Run r32 holds one change in two parts, built and signed off once:

* synthesis now reads each block's period file, so the speed grade is
  synthesized at its own 833 ps (commits 51ca63c and 398a812), and the
  synthesis stage stops when the period it aimed at is not the block's;
* the RTL's assertions are off from the rise of ``scan_en`` until the core
  reset after shift has acted (commit 3fe98dd), with a testbench run that
  drives legal scan shift into the RTL (commits 3e0f3e3 and a2ca632).

In the working build: ``make final own-checks BLOCK=occ_1200 THREADS=8``
(own checks at four threads), then ``signoff run signoff/occ_1200_main.toml``
three times (the second with ``--record``), on the RTL of commit 3fe98dd. The layout
stages ran on the netlist of commit 398a812, which the RTL change leaves
unchanged byte for byte. From a clean clone of commit 3ed0304 beside the
locked files, with an empty build folder and HOME, ``make signoff
THREADS=8`` rebuilt and signed off the current releases with every own
check (results below).

.. image:: r32_occ_1200.png
   :width: 300
   :alt: Routed main-line speed-grade layout: the eight-bank floorplan with the band SRAMs in both arms and the line buffers by the notch

The period of synthesis
=======================

The synthesis script read ``constraints/occ_func.sdc`` alone, whose
``core_clk`` falls back to 888 ps when no period is set, and never the
speed grade's ``constraints/occ_1200.sdc``. The layout and sign-off read
the period file, so every speed-grade layout so far was synthesized at
888 ps and placed, routed and signed off at 833 ps. Run r28 shows it: its
netlist equalled the eight-bank block's byte for byte.

Adding the period file to synthesis's constraints was not enough. Synthesis
runs each constraint file on copies of the script's globals, so a period
set in one file never reaches the next, and the first try still gave the
888 ps netlist. The script now sources the period file before it reads the
mode's constraints, and the layout's configuration sources the same file.
``make synth`` then compares the period in synthesis's estimate report with
``CORE_PERIOD_NS`` and stops on a mismatch; ``make synth-period-case
BLOCK=occ_1200`` runs synthesis without the period file and must stop::

    synthesis period 833 ps
    synthesis aimed at 888 ps, but the block's core period is 833 ps

.. list-table:: Speed grade synthesis
   :header-rows: 1

   * - figure
     - at 888 ps (release 1.0 and before)
     - at 833 ps
   * - cells, registers
     - 35,046, 10,161
     - 36,038, 10,161
   * - area, macros included
     - 17,825.4 um2
     - 17,908.3 um2
   * - synthesis's own layout estimate
     - met with 4 ps to spare
     - met with 1 ps to spare

The eight-bank and four-bank netlists are unchanged byte for byte.

The main-line layout
====================

Every stage ran once, with no change to the flow's settings, in about
seven minutes at eight threads::

    worst slack max 12.23        (placement, ideal clocks)
    SRAM CLOCK PASS at the slow corner
    SRAM CLOCK PASS at the fast corner
    [INFO DRT-0199]   Number of violations = 0.
    RECOVERY Vt after: R 32488 SL 7134 L 1662
    HOLD added 18 cells, 1.05 um2; 0 cells resized; 36 nets routed again
    after  TIMING func slow: setup 15.06 ps, hold 30.10 ps
    after  TIMING func fast: setup 204.30 ps, hold 12.59 ps

Global routing left 2 gcell edges over the derated capacity by 2 tracks,
none over the real one, and detailed routing ended with no violation.
The SRAM pins stand 62.6 to 73.0 ps ahead of the registers' mean at SS and
39.5 to 49.3 ps at FF, inside the window of 54 to 85 ps and above the 32 ps
floor. The earlier main-line try, on the 888 ps netlist, had stopped at the
tree with bank 1's pin 31.8 ps ahead at FF (run r30).

The worst setup paths at SS are the shared multipliers' slices, as in
release 1.0 (sign-off's ``timing/func/SS/setup.rpt``)::

    Startpoint: u_reproject.stage_valid[3]$_DFF_P_
    Endpoint: u_reproject.u_depth_multiply.low_slice[24]$_DFF_P_
       0.3216 ^ u_reproject.stage_valid[3]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
       1.0433 ^ u_reproject.u_depth_multiply.low_slice[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
       1.1089 ^ u_reproject.u_depth_multiply.low_slice[24]$_DFF_P_/CLK
      -0.0270   clock uncertainty, -0.0373 setup
       0.0152   slack (MET)
    then u_reproject.u_second_multiply.low_slice[25] +15.6 ps,
    u_reproject.u_first_multiply.low_slice[30] +15.9 ps,
    u_reproject.u_first_multiply.low_slice[39] +15.9 ps

Sign-off
========

``signoff run signoff/occ_1200_main.toml`` passed every check but
``record``, which had no row yet. The run with ``--record`` wrote the row
into ``runs/signoff.csv`` (commit 148e496), and a third run, after it,
passed all 30 checks, ``record`` among them::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed (VDD 1.6824 %, VSS 1.4077 %, at most 3)
    PASS  goals        7 of 7 items passed
    figures: bench_cycles_per_kpixel=4000 synth_cells=36028 cell_area_um2=6815.9 power_mw=37.168
             period_ns=0.833 setup_slack_ns=0.015245 hold_slack_ns=0.012579
    SIGNOFF PASS occ_1200_main: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table:: Speed grade, release 1.0 against the main line
   :header-rows: 1

   * - figure
     - release 1.0 (r29)
     - main line (r32)
   * - synthesis period
     - 888 ps
     - 833 ps
   * - setup, func SS
     - +16.0 ps
     - +15.2 ps
   * - hold, func FF / SS
     - +12.2 / +28.0 ps
     - +12.6 / +30.1 ps
   * - setup, shift SS
     - +600.0 ps
     - +619.3 ps
   * - port setup at SS, least
     - +32.0 ps (overlay in)
     - +25.4 ps (alpha in)
   * - port hold at FF, least
     - +21.0 ps
     - +18.2 ps (AHB in)
   * - power at TT, clock tree
     - 37.1 mW, 3.36 mW
     - 37.2 mW, 3.47 mW
   * - cell area, placed cells
     - 6,778.6 um2, 40,855
     - 6,815.9 um2, 41,302
   * - IR drop VDD / VSS
     - 1.68% / 1.39%
     - 1.68% / 1.41%
   * - Vt mix
     - 18.7% SLVT, 78.1% RVT
     - 17.3% SLVT, 78.7% RVT
   * - router violations, DRC in 89 windows, LVS
     - 0, pass, pass
     - 0, pass, pass

The bench under sign-off reads 4,000 cycles per 1,000 pixels, a boundary
stall of 40 cycles and a largest stall of 14,380 cycles, as release 1.0.
Every own check passed and rejected its planted input: scan shift, scan
frame and core reset alone on the final netlist, spares (1,465, every row
point within 18.5 um), the four-state check, the full-size frames (4,000
cycles per 1,000 pixels), the rule runs with their mutants, the floorplan,
port skew, abstract, timing targets, both SRAM clock cases, the Vt mix, the
block comparison against release 1.3 and the proof of the placed netlist
against the RTL (EQUIVALENT).

Assertions in scan shift
========================

In shift every clock gate is open through ``scan_en``, so each gated data
register loads every cycle while the valid register beside it follows its
own logic. About ten shift cycles in, ``occ_bank``'s ``request_depth``
fired on the eight-bank and speed-grade blocks, and ``occ4_bank``'s
``request_depth`` and ``request_words`` on the four-bank block, on legal
input. Every assertion was disabled by the core reset alone.

The top now makes a simulation-only flag that ``scan_en`` sets and the
synchronized core reset clears, and every assertion, in the top and, by its
hierarchical name, in the submodules, is off while the core reset, ``scan_en``
or the flag is set. The regions stand under ``ifndef SYNTHESIS``; the three
blocks' netlists and the equivalence reference are unchanged byte for byte.

``scan_assertions_tb`` streams a frame, shifts at five points (three shifts
of 1,500 cycles and two of 7), applies both resets, commits a case
configuration and checks the next frame against the model, with every
assertion on. The long shifts alone did not show the flag to be needed,
because the pipeline drains in 1,500 shift cycles; the 7-cycle shifts end
while a valid pixel whose depth the shift zeroed is still on its way to the
banks, so its request reaches a bank after ``scan_en`` falls.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``occ``
     - ``occ4``
     - ``occ_1200``
   * - before 3fe98dd
     - fails: ``request_depth``, banks 2 and 6
     - fails: ``request_depth``, ``request_words``
     - fails: ``request_depth``, banks 2, 3 and 6
   * - 3fe98dd
     - passes
     - passes
     - passes
   * - flag dropped (planted)
     - fails 6.3 ns after a short shift ends
     - fails 8.1 ns after
     - fails 7.1 ns after

CI runs the bench and both planted copies on the three blocks.

Proofs against the changed RTL
==============================

.. list-table::
   :header-rows: 1

   * - netlist
     - against
     - verdict
   * - release 1.3's ECO netlist (``make counter-equivalence``)
     - this tree's RTL, eight banks
     - EQUIVALENT in 48 s; the steps-of-two RTL NOT-EQUIVALENT in 390 s
   * - four-bank release 1.1's ECO netlist (``make release-occ4-1.1-equivalence``)
     - this tree's RTL, four banks
     - EQUIVALENT in 40 s; the steps-of-two RTL NOT-EQUIVALENT in 143 s
   * - the speed grade's placed netlist (``make equivalence BLOCK=occ_1200``)
     - this tree's RTL under its define
     - EQUIVALENT

The four-bank proof takes its hints from release 1.1's own synthesis in
its export. With release 1.0's hints it ran out of its 600 s budget with
registers unpaired (INCONCLUSIVE), which is no verdict.

The release run
===============

From a clean clone of commit 3ed0304 under ``/work``, beside the locked
files, with an empty build folder and an empty HOME, ``make signoff
THREADS=8`` ran for 10,357 s (173 min). For its first hour it shared the
machine with a CI run and a sign-off run of the main-line layout, at loads
of 15 to 34 on 15 cores. Excerpts::

    RELEASE 1.2 PASS: ... has the released digest dd304f6f...fae8d5fb
    RELEASE 1.3 PASS: ... has the released digest bf04dd44...844e1bf1
    SIGNOFF PASS occ_eco: 31 passed; not applicable: antenna, rebuilt, levels
    RELEASE 1.2 EQUIVALENCE PASS: equivalent, occ.v against the RTL of 837a4db (Verdict: EQUIVALENT, 18 s)
    COUNTER EQUIVALENCE PASS: equivalent, occ_eco.v against the RTL of rtl (Verdict: EQUIVALENT, 19 s)
    COUNTER EQUIVALENCE FAIL: no verdict, occ_final.v against the RTL of rtl (Verdict: INCONCLUSIVE, 533 s)
    RELEASE OCC4 1.1 PASS: ... has the released digest 6a5f75e7...fc275396
    SIGNOFF PASS occ4_eco: 31 passed; not applicable: antenna, rebuilt, levels
    FOUR-BANK EQUIVALENCE PASS: equivalent, occ_eco.v against the RTL of rtl (Verdict: EQUIVALENT, 19 s)
    FOUR-BANK EQUIVALENCE FAIL: not equivalent, ... (Verdict: NOT-EQUIVALENT, 77 s)   (the planted RTL)
    RELEASE OCC_1200 1.0 PASS: ... has the released digest e8f31112...cdb6223a
    SIGNOFF PASS occ_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed and rejected its planted input but the listed miss,
the planted release 1.2 netlist against the fixed RTL, which again ended
without a verdict, so ``make signoff`` exits non-zero as before. The speed
grade's release 1.0 was exported and rebuilt again, because its build
record gained the line on its synthesis period, and it gave its released
DEF. The ``--release`` and ``--record`` runs of the derivatives' releases
were not repeated, since no release changed.

Not run or not checked
======================

* The main-line speed grade is not a release: no ``--release`` run, no
  rebuild from a release commit, and DRC only in the 89 windows of its own
  sign-off run, with no screen or picked draws.
* The scan-shift bench drives the inputs at zero through the shift and
  shifts at five points of one row; a copy that drops the flag is caught
  only by shifts of 4 to 10 cycles at eight banks (6 to 10 at four banks,
  5 to 11 for the speed grade). The RTL has no chains, so the random state
  that the chains load is run only on the netlist, which has no assertions.
* Submodules read the flag by the top's hierarchical name, so a submodule
  can no longer be simulated alone with its assertions; no bench does.
