r20: release 1.2 from a clean checkout of 837a4db
=================================================

We cloned commit 837a4db into an empty folder, with an empty build folder
and an empty HOME, and ran ``make signoff THREADS=8``, then
``signoff run signoff/occ.toml --release --out build/signoff/release`` on
the same build. ``make signoff`` took 31 min and wrote the hand-off views
on its way, and the release run took 16 min 21 s. Both gave SIGNOFF PASS,
and every check of the project's own passed and rejected its planted bad
input. The final DEF is byte for byte that of run r19, whose build recorded
the 16 figures of ``runs/signoff.csv`` with ``--record``, so the record
check compared 18 of 18 and ``--record`` was not run again. ``make
release-base`` then kept that DEF in ``release/`` (digest
``dd304f6f...d5fb`` of the DEF).

What changed against release 1.1
--------------------------------

* 1,465 spare cells: 91 general clusters of 15 cells and a status group of
  100 cells at the status counters, all SLVT, placed FIRM after the first
  placement (``doc/floorplan.rst``, section Spare cells).
* The clock tree is rebuilt with the 95 spare flops as sinks. The SRAM
  offset is still built by the latency scheme; the early branch that was
  tried in run r19b missed the window at FF (``runs/r19_spares.rst``).
* Setup repair and leakage recovery run in functional mode, with scan
  enable held low, which gave back the cell area that the spares take.
* Recovery leaves the spares and the status unit at their Vt.

Sign-off
--------

From ``make signoff``::

    PASS  clocks       16 of 16 items passed, 310 s
    PASS  power        4 of 4 items passed, 563 s
    PASS  drc          3 of 3 items passed, 855 s
    PASS  ir           2 of 2 items passed, 867 s
    PASS  gatesim      22 of 22 items passed, 918 s
    PASS  mutants      2 of 2 items passed, 920 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS occ: 30 passed; not applicable: frozen, antenna, rebuilt, levels

From the project's own checks on the same build::

    SCAN PASS: 16 chains shift
    SCAN FRAME PASS build/flow/final/occ_final.v
    SCAN CORE RESET PASS build/flow/final/occ_final.v
    SPARE CHECK PASS
    PORT SKEW PASS
    TIMING TARGET PASS
    VT MIX PASS

each followed by its planted case failing as it must.

From the release run::

    PASS  slack        36 of 36 items passed, 134 s
    PASS  drc          3 of 3 items passed, 913 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS occ: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with ``release: true`` in its report.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r18)
     - release 1.2 (r20)
   * - placed cells: design, spares, of them ties
     - 38,865
     - 38,468 + 1,465 = 39,933, 190 ties
   * - cell area: design, spares
     - 6,655 um2
     - 6,568.6 + 140.3 = 6,708.9 um2
   * - power at TT, leakage
     - 34.4 mW, 1.37 mW
     - 35.3 mW, 1.38 mW
   * - setup at SS: func, shift
     - +15.8, +669.7 ps
     - +15.1, +681.9 ps
   * - hold at FF, TT, SS (both modes)
     - +12.4, +19.5, +32.1 ps
     - +12.1, +19.0, +30.4 ps
   * - registers' mean arrival of ``core_clk``: SS, TT, FF
     - 291.9, 227.2, 193.5 ps
     - 294.8, 227.6, 192.3 ps
   * - SRAM pins ahead of the mean: SS, FF
     - 57 to 66, 34 to 42 ps
     - 61.1 to 72.5, 38.2 to 48.2 ps
   * - hold buffers: all, on SRAM inputs
     - 522, 85
     - 531, 0
   * - Vt mix: SLVT, LVT, RVT
     - 11.1, 3.7, 85.2%
     - 14.5, 4.7, 80.7% (SLVT 11.3% without the spares)
   * - IR drop: VDD, VSS
     - 1.36%, 1.07%
     - 1.76%, 1.48%
   * - utilization of the L (cells, spares and SRAMs)
     - 56.6%
     - 56.8%

The SRAM pins and the registers' mean come from the flow's timing sessions
on sign-off's extraction, and the mean at TT from sign-off's port-skew
items. The layout picture is that of run r19, the same layout.

.. image:: r19_routed.png

DRC windows
-----------

Sign-off draws 89 of the 441 windows in each run, the same 89 in every run
without ``--seed``. On this layout, sign-off's own draw and ``--seed`` 1 to
5 passed, and ``scripts/drc_windows.py`` counts their union::

    build/signoff/cand/drc: 89 windows, 0 without shapes, 89 new, union 89 of the 385 in the L
    build/signoff/drc_seed1/drc: 89 windows, 0 without shapes, 45 new, union 134 of the 385 in the L
    build/signoff/drc_seed2/drc: 89 windows, 0 without shapes, 22 new, union 156 of the 385 in the L
    build/signoff/drc_seed3/drc: 89 windows, 0 without shapes, 18 new, union 174 of the 385 in the L
    build/signoff/drc_seed4/drc: 89 windows, 0 without shapes, 13 new, union 187 of the 385 in the L
    build/signoff/drc_seed5/drc: 89 windows, 0 without shapes, 15 new, union 202 of the 385 in the L
    DRC WINDOWS FAIL: 183 of the 385 windows in the L never checked

so 183 windows of the L have not been checked on release 1.2's layout. The
draws ran on run r19's build, whose final DEF is r20's.

Not run or open
---------------

* Release 1.3's change has not been made, so the status group has not been
  shown to meet its timing.
* No ATPG and no SoC flat timing were run.
