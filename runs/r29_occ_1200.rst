==========================================================
Run r29: the 1.2 GHz speed grade closed and released (1.0)
==========================================================

Run r29 closes ``rhodolite_occ_1200`` and releases it at commit 5871d01. It
holds three parts:

* the closing layout in the working build: ``make final handoff own-checks
  BLOCK=occ_1200`` at the flow of commit 1cab48b onwards, and ``signoff run
  signoff/occ_1200.toml`` on it, the second time with ``--record``;
* the release run: from a clean checkout of commit 5871d01, with an empty
  build folder and an empty HOME, ``make signoff THREADS=8``, which builds
  and signs off all four configurations with every own check, then
  ``signoff run signoff/occ_1200.toml --release`` and ``--record`` and
  ``make handoff BLOCK=occ_1200``;
* the DRC screen of the speed grade's layout and as many of its picked
  draws as time allowed, beside the release run.

The working build and the clean checkout gave the same final DEF, digest
e8f31112...cdb6223a (``release/occ_1200_1.0_final.sha256``), at 4 and at
8 threads.

.. image:: r29_occ_1200.png
   :width: 300
   :alt: Routed speed-grade layout, release 1.0: the eight-bank floorplan with the band SRAMs in both arms and the line buffers by the notch

Closing the layout
==================

Run r28's second layout ended at +5.35 ps of setup at SS against the +10 ps
goal. Detailed routing had left +7.3 ps, under the 15 ps margin that both
setup repairs keep, and the hold ECO took 2 ps more. The worst ends were the
overlay input's capture registers, whose path carried an input buffer that
the hold repair at global route had turned into an RVT hold cell (115 ps at
SS) and an RVT hold buffer, and the multipliers' slices with RVT and LVT full
adders, gates and launching flops.

The recovery stage now first gives the cells on the paths of ends under its
margin their SLVT twins (``setup_eco_swap``, set for the speed grade only in
``flow/config.tcl``). An SLVT twin has the same footprint and pins, so no
wire moves and the routed database stays valid. From ``recover.log``::

    RECOVERY Vt before: R 27794 L 3200 SL 9851, worst setup 7.3 ps
    SETUP ECO round 0: 6 cells to SLVT, worst setup 27.7 ps
    RECOVERY holds 15.0 ps of setup
    RECOVERY above 150 ps:  1540 cells to RVT, worst setup 21.4 ps
    RECOVERY above 100 ps:   960 cells to RVT, worst setup 17.2 ps
    RECOVERY above  70 ps:  1044 cells to RVT, worst setup 15.2 ps
    RECOVERY above  50 ps:   566 cells to RVT, worst setup 15.3 ps
    RECOVERY Vt after: R 31898 SL 7639 L 1308
    HOLD added 10 cells, 0.58 um2; 0 cells resized; 20 nets routed again

The other blocks keep ``setup_eco_swap`` off: the eight-bank flow still
gives release 1.2's DEF (dd304f6f...fae8d5fb) after the change, in a
separate checkout of the working tree and in the release run's own
``make final``.

The first sign-off of this layout failed one item, which the constraints
then fixed: in shift mode the crossings kept the common file's 888 ps bound,
over the speed grade's 833 ps limit. ``constraints/occ_shift.sdc`` now bounds
them to the block's period as ``occ_func.sdc`` does; the layout did not
change.

The worst paths at SS are the shared multipliers' slice registers, from
the coordinate registers through the gated slice clock (sign-off's
``timing/func/SS/setup.rpt``)::

    Startpoint: u_reproject.high_x_3[3]$_DFF_P_
    Endpoint: u_reproject.u_first_multiply.low_slice[30]$_DFF_P_
       0.3244 ^ u_reproject.high_x_3[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       1.0388 ^ u_reproject.u_first_multiply.low_slice[30]$_DFF_P_/D
       1.1065 ^ u_reproject.u_first_multiply.low_slice[30]$_DFF_P_/CLK
      -0.0270   clock uncertainty, +0.0131 reconvergence, -0.0378 setup
       0.0160   slack (MET)
    then u_reproject.u_depth_multiply.high_slice[27] +16.3 ps,
    u_reproject.u_first_multiply.high_slice[38] +16.6 ps,
    u_reproject.u_first_multiply.high_slice[35] +16.7 ps,
    u_reproject.u_second_multiply.high_slice[38] +16.9 ps

The release run
===============

From a clean clone of commit 5871d01 in ``/var/cache``, with an empty build
folder and an empty HOME, ``make signoff THREADS=8`` ran for 9,647 s
(161 min, beside the DRC draws below) and ended with exit 0. Excerpts::

    RELEASE 1.2 PASS: build/releases/1.2/src/build/flow/final/occ_final.def has the released digest dd304f6f...fae8d5fb
    RELEASE 1.3 PASS: build/releases/1.3/build/eco/occ_eco.def has the released digest bf04dd44...844e1bf1
    SIGNOFF PASS occ: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS occ_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
    RELEASE OCC4 1.0 PASS: build/releases/occ4/src/build/occ4/flow/final/occ_final.def has the released digest df5ad3d0...ae4aea73
    SIGNOFF PASS occ4: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS occ_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    figures: bench_cycles_per_kpixel=4000 ... cell_area_um2=6778.6 power_mw=37.085 period_ns=0.833
             setup_slack_ns=0.016024 hold_slack_ns=0.012221 max_delays_ns=0.833
    SPARES 1465 cells, 91 general clusters, 4 status rows, 0 used, every row point within 18.4 um
    BLOCK COMPARE PASS: rhodolite_occ_1200 matches rhodolite_occ in outline, 178 abstract pins,
        178 layout pins, the pin table and 4 supply strap sets; obstructions differ only over the macros
    Verdict: EQUIVALENT (exit 0)

The clone lay outside the folder beside which sign-off finds the locked
limits, so its four runs list ``lock`` as not applicable; the lock check
passes in the working tree (10 of 10 files), whose locked files are the
commit's. Every own check of the four configurations passed, and each
rejected its planted input; for the speed grade these are scan shift,
scan frame and core reset alone on its final netlist, spares, the four-state
check, the full-size frames, the rule runs with their eight mutants, the
floorplan, port skew, abstract, timing targets, both SRAM clock cases, the
Vt mix, the block comparison and the proof of its placed netlist against
its RTL under the define. Its full-size frame run read 4,000 cycles per
1,000 pixels from row 15 to the last pixel and put frame 0's last alpha
row out at core cycle 4,204,080, 3.50 ms at 1.2 GHz; the run keeps the
1.125 GHz frame's 493,196 cycles of blanking, less than the 805,696 of a
240 Hz frame at 1.2 GHz, so it is the harder case.

``signoff run signoff/occ_1200.toml --release`` on that build then gave
SIGNOFF PASS with ``release: true`` and nothing open, in 1,453 s::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS occ_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The same ``--release`` run, made again from a clone of the same commit
beside the locked limits, with an empty HOME and on the same build, gave
``lock`` its three items too, in 1,568 s::

    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PASS occ_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``--record`` gave SIGNOFF PASS (28 checks; ``record`` itself not
applicable) in 671 s and wrote ``runs/signoff.csv`` byte for byte as
committed, and ``make handoff BLOCK=occ_1200`` found its views already
written by ``make signoff``: ``rhodolite_occ_1200.gds``, ``.lef``, ``.v``,
``.spef``, ``_ss.lib``, ``_ff.lib``, ``_func.sdc`` and ``_shift.sdc``, the
SDC of the functional mode with the 833 ps clock.

CI, ``.ci/run`` on a clean clone of a710a9c with an empty HOME, passed
10 steps of 10 in 1,802 s on the loaded machine.

Release 1.3 against the speed grade
===================================

``make release-table`` on the release run's build (the script run by hand
there, since the target came in the commit after 5871d01). Release 1.3
keeps release 1.2's clock tree, so its SRAM clock rows are read from release
1.2's rebuilt layout. Power is sign-off's, at TT over the bench's workload.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - rhodolite_occ_1200 1.0
   * - placed cells
     - 39,933
     - 40,855
   * - cell area (um2)
     - 6,708.9
     - 6,778.6
   * - core clock period (ps)
     - 888
     - 833
   * - power at TT, total (mW)
     - 35.29
     - 37.08
   * - SRAM macros (mW)
     - 23.80
     - 25.28
   * - registers (mW)
     - 4.35
     - 4.64
   * - logic (mW)
     - 3.18
     - 3.81
   * - clock tree (mW)
     - 3.96
     - 3.36
   * - leakage, all groups (mW)
     - 1.38
     - 1.40
   * - setup, func SS (ps)
     - 15.1
     - 16.0
   * - hold, func SS (ps)
     - 30.4
     - 28.0
   * - setup, func TT (ps)
     - 194.3
     - 140.1
   * - hold, func TT (ps)
     - 19.0
     - 18.5
   * - setup, func FF (ps)
     - 250.9
     - 196.2
   * - hold, func FF (ps)
     - 12.1
     - 12.2
   * - setup, shift SS (ps)
     - 682.0
     - 600.0
   * - hold, shift SS (ps)
     - 30.4
     - 28.0
   * - setup, shift TT (ps)
     - 752.2
     - 682.9
   * - hold, shift TT (ps)
     - 19.0
     - 18.5
   * - setup, shift FF (ps)
     - 789.8
     - 728.5
   * - hold, shift FF (ps)
     - 12.1
     - 12.2
   * - port depth input, setup at SS
     - 146.8 ps
     - 106.0 ps
   * - port depth output, setup at SS
     - 51.1 ps
     - 68.3 ps
   * - port overlay input, setup at SS
     - 89.9 ps
     - 32.0 ps
   * - port overlay output, setup at SS
     - 132.2 ps
     - 49.0 ps
   * - port alpha input, setup at SS
     - 77.8 ps
     - 51.6 ps
   * - port alpha output, setup at SS
     - 232.8 ps
     - 160.8 ps
   * - port AHB input, setup at SS
     - 1293.3 ps
     - 1307.5 ps
   * - port AHB output, setup at SS
     - 872.5 ps
     - 843.4 ps
   * - port scan input, setup at SS
     - 137.7 ps
     - 130.6 ps
   * - port scan output, setup at SS
     - 108.3 ps
     - 52.5 ps
   * - port reset input, setup at SS
     - 118.9 ps
     - 95.3 ps
   * - port depth input, hold at FF
     - 20.5 ps
     - 25.8 ps
   * - port depth output, hold at FF
     - 89.5 ps
     - 95.3 ps
   * - port overlay input, hold at FF
     - 21.2 ps
     - 29.4 ps
   * - port overlay output, hold at FF
     - 110.3 ps
     - 105.1 ps
   * - port alpha input, hold at FF
     - 21.5 ps
     - 50.9 ps
   * - port alpha output, hold at FF
     - 63.8 ps
     - 61.5 ps
   * - port AHB input, hold at FF
     - 17.5 ps
     - 23.1 ps
   * - port AHB output, hold at FF
     - 89.2 ps
     - 86.7 ps
   * - port scan input, hold at FF
     - 13.2 ps
     - 21.0 ps
   * - port scan output, hold at FF
     - 62.7 ps
     - 68.8 ps
   * - port reset input, hold at FF
     - no timed path
     - no timed path
   * - IR drop, worst rail
     - 1.76% (12.3 mV)
     - 1.68% (11.8 mV)
   * - Vt mix
     - SLVT 14.5%, LVT 4.7%, RVT 80.7%
     - SLVT 18.7%, LVT 3.2%, RVT 78.1%
   * - registers' mean clock arrival at SS (ps)
     - 294.7
     - 299.2
   * - SRAM pins ahead of it at SS (ps)
     - 61.1 to 72.5
     - 55.1 to 66.7
   * - least SRAM gate enable setup at SS (ps)
     - 21.8
     - 40.0
   * - registers' mean clock arrival at FF (ps)
     - 192.3
     - 198.1
   * - SRAM pins ahead of it at FF (ps)
     - 38.2 to 48.2
     - 35.4 to 45.5

The speed grade spends 922 more cells, 69.7 um2, on a layout that the
repairs sized for 55 ps less, with 4.2 points more SLVT. The macros' power
grows with the clock (23.80 to 25.28 mW), and the logic's from 3.18 to
3.81 mW; leakage is 1.40 mW against 1.38 mW. The clock tree reads 3.36 mW
against 3.96 mW, a drop that this run did not trace to its cause. The
overlay input keeps +32.0 ps inside its 388 ps, the least of any port.

DRC draws on the speed grade's layout
=====================================

``make drc-screen DRC_LAYOUT=occ_1200`` screened seeds 1 to 100 on the
final DEF (e8f31112...): together they reach 362 of the 385 windows of the
L, 54 picked seeds cover those, and 23 windows are reached by none; they are
listed with their wiring and what lies over them in
``signoff/drc/occ_1200_unreached.txt``, most of them over the SRAMs.

``make drc-coverage DRC_LAYOUT=occ_1200`` ran the picked draws in their
greedy order, five at a time at three threads (three at first, beside the
release run), until they were stopped for this record. 25 draws passed with
no marker outside the rules that stock blocks break, and are recorded with
the DEF's digest in ``signoff/drc/occ_1200_draws.txt``; the draws running at
the stop were ended unrecorded. ``make drc-windows DRC_LAYOUT=occ_1200``
(picture ``r29_occ_1200_windows.png``), and the record's planted cases::

    DRC WINDOWS FAIL: 45 of the 362 windows listed in signoff/drc/occ_1200_reached.txt never checked, ...
    (25 recorded draws, 317 of the 362 reached windows checked)
    the draw record refuses a failed draw and a draw with other windows than the screen's

The rest of the 54 picked draws are still to run; ``make drc-coverage
DRC_LAYOUT=occ_1200`` runs only those, since passed draws are recorded. A
full draw took 15 to 16 minutes at three threads on an otherwise idle
machine and 35 to 52 minutes beside the release run.

What stays open
===============

* DRC: the speed grade's picked draws not yet run, and the 23 windows that
  no screened seed reaches; release 1.3's 34 picked draws from run r27.
* The SRAM clock window that the flow checks, 49 to 85 ps at SS, is wider at
  both ends than this layout's own figures give (about 54 and 80 ps;
  *Rhodolite-OCC floorplan*, section 1.2 GHz speed grade).
* The full-size frames, the four-state check and the rule runs ran on the
  RTL under the define, not on the netlists; the bench ran on both netlists
  in sign-off's gate-level check.
* The clock tree's power reads 3.36 mW against release 1.3's 3.96 mW at a
  faster clock, which was not traced.
