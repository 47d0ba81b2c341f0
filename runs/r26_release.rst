================================================
Run r26: release run of the four-bank derivative
================================================

Run r26 is the release run of ``rhodolite_occ4`` 1.0 at commit f23234a, from a clean clone with an empty build folder and an empty HOME, at eight threads.
It built and signed off all three configurations with ``make signoff``, and then ran ``signoff run signoff/occ4.toml --release`` and ``--record`` on the same build, as two runs of their own, since sign-off refuses both flags in one run.

Results
=======

``make signoff`` took 74 minutes and ended without an error:

::

    RELEASE CHECK PASS: commit 837a4db in the history, 8 threads, tool versions and sign-off helper as released
    RELEASE 1.2 PASS: build/releases/1.2/src/build/flow/final/occ_final.def has the released digest dd304f6f...fae8d5fb
    RELEASE 1.3 PASS: build/releases/1.3/build/eco/occ_eco.def has the released digest bf04dd44...844e1bf1
    SIGNOFF PASS occ: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    BASE EQUIVALENCE PASS: Verdict: EQUIVALENT against the RTL of 837a4db
    SIGNOFF PASS occ_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS occ4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    BLOCK COMPARE PASS: rhodolite_occ4 matches rhodolite_occ in outline, 178 abstract pins, 178 layout pins, the pin table and 4 supply strap sets
    Verdict: EQUIVALENT (exit 0)

Every own check of the three configurations passed, and each rejected its planted input, among them the base equivalence's changed RTL, the moved pin of the block comparison, and the round-length, late-pixel and paused-frame cases of the derivative.
The occ_eco sign-off ran the changed testbench (bench define ``OCC_TB_BANKS=8``) on release 1.3's netlists and gave its released figures (4,000 cycles per 1,000 pixels, boundary stall 40, worst stall 14,380).

The derivative's final DEF has the digest df5ad3d0...aea73, the same as run r25's in the working build, so every figure of r25 stands for this build and is not repeated here (``runs/r25_occ4.rst``). Its digest is kept in ``release/occ4_1.0_final.sha256``.

``signoff run signoff/occ4.toml --release`` on that build then gave SIGNOFF PASS with ``release: true`` and nothing open (30 checks, 26 minutes), and ``--record`` gave SIGNOFF PASS (29 checks) and wrote the same ``runs/signoff.csv`` as run r25, byte for byte:

::

    SIGNOFF PASS occ4: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Before and after
================

Release 1.3 of the eight-bank block against the derivative, both at their release runs (r24 and r26):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``occ``)
     - 1.0 (``occ4``)
   * - SRAM macros
     - 8 x 256x128, 2 x 256x64
     - 4 x 256x256, 2 x 256x64
   * - synthesized cells
     - 34,934
     - 34,785
   * - placed cells (spares)
     - 39,933 (1,465)
     - 40,678 (1,360)
   * - cell area
     - 6,709 um2
     - 6,815 um2
   * - power at TT, workload
     - 35.3 mW
     - 33.3 mW
   * - of which SRAMs
     - 23.8 mW
     - 21.6 mW
   * - leakage at TT
     - 1.38 mW
     - 0.88 mW
   * - setup at SS / TT / FF
     - +15.1 / - / - ps
     - +15.4 / +161.1 / +225.5 ps
   * - hold at SS / TT / FF
     - +30.4 / +19.0 / +12.1 ps
     - +30.6 / +18.8 / +12.2 ps
   * - IR drop VDD / VSS
     - 1.76% / 1.48%
     - 1.51% / 1.20%
   * - Vt mix SLVT / LVT / RVT
     - 14.5% / 4.7% / 80.7%
     - 16.4% / 3.6% / 80.0%
   * - cycles per 1,000 pixels
     - 4,000 (limit 4,000)
     - 4,369 (limit 6,000)
   * - frame at full size
     - 4.19 million cycles
     - 4.48 million cycles (251.6 Hz)

Power by group at TT on the derivative: internal 13.8 mW, switching 4.8 mW, leakage 0.88 mW, with 3.4 mW in the clock network, 4.3 mW in sequential cells, 4.0 mW in combinational cells and 21.6 mW in the macros.
The eight-bank setup at TT and FF was not listed in its records, so those cells are empty.

The layout picture is ``runs/r25_occ4.png``, and the worst paths are listed in ``runs/r25_occ4.rst``.

Not run or open
===============

* DRC covered only sign-off's own draw of 89 windows on the derivative; ``make drc-coverage BLOCK=occ4`` was not run.
* ``tb/occ_tb.sv`` and ``tb/occ_frame_tb.sv`` changed for the derivative's rate rules, so their locked copies must be taken again from this release.
