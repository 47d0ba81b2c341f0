r18: release 1.1 from a clean checkout of 2b0fc38
=================================================

We cloned commit 2b0fc38 into an empty folder, with an empty build folder
and an empty HOME, and ran ``make signoff THREADS=8``, then
``signoff run signoff/occ.toml --release --out build/signoff/release`` on
the same build. ``make signoff`` took 28 min 46 s and wrote the hand-off views on its way, and the release run took 16 min 12 s, with DRC draws running beside both. Both gave SIGNOFF PASS, and every
check of the project's own passed and rejected its planted bad input. The
final DEF is byte for byte that of run r17, whose build recorded the 16
figures of ``runs/signoff.csv``, and the GDS holds the same layout (only
the dates in its header differ).

What changed against release 1.0
--------------------------------

* Each SRAM wrapper clocks its macro through an ``occ_clock_gate`` on the
  macro's ``ce_in``, so the macro's clock pin toggles only in cycles that
  access it: 32% to 34% of the cycles for a bank and 9% for a line buffer
  in the workload. The macros' power fell from 47.4 to 23.8 mW.
* A BUFx4 drives each macro pin from its gate, and the pins arrive 57 to
  66 ps ahead of the registers' mean at SS and 34 to 42 ps at FF, inside the
  window that the floorplan notes derive. The SRAM inputs then need no hold
  buffers beyond 85 hold cells. The tree builder made the registers about
  23 ps later at SS to do it.
* The chains are stitched again after the clock tree, leaf by leaf, so 96%
  of the hops stay within one clock leaf, and hold repair may use the kit's
  hold cells. The hold buffers fell from 5,718 to 522.

Sign-off
--------

From ``make signoff``::

    PASS  clocks       16 of 16 items passed, 665 s
    PASS  power        4 of 4 items passed, 751 s
    PASS  ir           2 of 2 items passed, 909 s
    PASS  drc          3 of 3 items passed, 953 s
    PASS  mutants      2 of 2 items passed, 1060 s
    PASS  gatesim      22 of 22 items passed, 1071 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 2 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS occ: 30 passed; not applicable: frozen, antenna, rebuilt, levels

From the release run::

    PASS  drc          3 of 3 items passed, 866 s
    PASS  mutants      2 of 2 items passed, 920 s
    PASS  gatesim      22 of 22 items passed, 966 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS occ: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report holds ``release: true`` and lists no check as not run. No
recorded figure moved against r17, so ``--record`` was not run again.

The own checks on the same layout::

    SRAM CLOCK PASS at the slow corner
    SRAM CLOCK PASS at the fast corner
    after  TIMING func fast: setup 258.46 ps, hold 12.38 ps
    after  TIMING func slow: setup 15.06 ps, hold 32.05 ps
    SCAN PASS: 16 chains shift
    scan shift: 2048 cycles of random data with scan_en high
    frame 0 of helmet (list 0) out at cycle 140036: 0 alpha errors
    SCAN FRAME PASS build/flow/final/occ_final.v
    scan frame run rejects a bank that skips its sweep
    XPROP PASS
    RULES MUTANT bank_merge_read_late: caught
    RULES MUTANT bank_retire_read_late: caught
    RULES MUTANT line_queue_read_late: caught
    CHECK FLOORPLAN PASS
    PORT SKEW PASS
    ABSTRACT PASS: no obstruction in the notch, the L closed on 20 layers, 12 of 176 signal pins reached from the notch
    TIMING TARGET PASS
    Error: cts.tcl, 49 SRAM CLOCK FAIL at the slow corner, outside the offset's window: ...   (planted: no tree option)
    VT MIX PASS

Every other planted bad input was rejected as in r15. During shift the SRAM
gates' test enable let 930 to 1,539 random writes into each macro, and the
sweep after the resets cleared them.

Before and after
----------------

Release 1.0 figures are run r15's, release 1.1's this run's. Power is at
the typical corner in sign-off's workload.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (r15)
     - 1.1 (r18)
   * - power: total
     - 58.4 mW
     - 34.4 mW
   * - power: SRAMs, sequential, combinational, clock tree
     - 47.4, 4.5, 3.6, 2.9 mW
     - 23.8, 4.2, 3.2, 3.2 mW
   * - leakage
     - 1.37 mW
     - 1.37 mW
   * - placed cells, cell area
     - 44,553, 7,139 um2
     - 38,865, 6,655 um2
   * - hold buffers: total and area
     - 5,718, 478.0 um2
     - 522, 31.5 um2
   * - hold buffers: scan hop, SRAM input, flop data, port, other
     - 2,733, 2,458, 506, 8, 13
     - 38, 85, 388, 5, 6
   * - setup at SS: func, shift
     - +15.4 ps, +675.1 ps
     - +15.8 ps, +669.7 ps
   * - hold: FF, TT, SS (both modes)
     - +12.1, +19.6, +27.9 ps
     - +12.4, +19.5, +32.1 ps
   * - registers' mean arrival of ``core_clk``: SS, TT, FF
     - 269.2, 210.0, 178.8 ps
     - 291.9, 227.2, 193.5 ps
   * - SRAM clock pins ahead of that mean, after routing: SS, FF
     - -14 to 0 ps, -10 to 1 ps
     - 57 to 66 ps, 34 to 42 ps
   * - SRAM clock pin slew at SS
     - 32 to 33 ps (after the tree)
     - 22.5 to 24.8 ps
   * - SRAM inputs: worst setup at SS, worst hold at FF
     - 95.0 ps, 14.8 ps (with 2,458 hold buffers)
     - 97.7 ps, 25.8 ps (with 85 hold cells)
   * - Vt mix: SLVT, LVT, RVT
     - 10.1%, 3.2%, 86.7% of 44,553
     - 11.1%, 3.7%, 85.2% of 38,865
   * - static IR drop at the connection points: VDD, VSS
     - 2.15%, 1.68%
     - 1.36%, 1.07%
   * - utilization of the L at the end
     - 58.1%
     - 56.6%

The SRAM figures of release 1.0 after routing come from its final
database and extraction, read the same way as this run's (pin arrival
halfway between early and late, against sign-off's mean). Its pin slew was
read after the tree.

DRC draws
---------

Sign-off draws 89 windows of 10 um a run from the die's 21 x 21 grid.
The 56 windows wholly in the notch hold no layout and were never drawn, so
385 windows lie in the L. Beside the sign-off run of r17 we ran six more
draws on r17's build, whose layout is this run's, two side by side with
``signoff run signoff/occ.toml --only drc --seed N -j 3`` for N of 1 to 6,
16 to 19 minutes each. Every draw passed. ``scripts/drc_windows.py``
counted their union::

    build/signoff/occ/drc: 89 windows, 0 without shapes, 89 new, union 89 of the 385 in the L
    build/signoff/drc_seed1/drc: 89 windows, 0 without shapes, 43 new, union 132 of the 385 in the L
    build/signoff/drc_seed2/drc: 89 windows, 0 without shapes, 21 new, union 153 of the 385 in the L
    build/signoff/drc_seed3/drc: 89 windows, 0 without shapes, 17 new, union 170 of the 385 in the L
    build/signoff/drc_seed4/drc: 89 windows, 0 without shapes, 12 new, union 182 of the 385 in the L
    build/signoff/drc_seed5/drc: 89 windows, 0 without shapes, 13 new, union 195 of the 385 in the L
    build/signoff/drc_seed6/drc: 89 windows, 0 without shapes, 8 new, union 203 of the 385 in the L
    DRC WINDOWS FAIL: 182 of the 385 windows in the L never checked

Seven draws covered 203 of the 385 windows, and each new draw added fewer.
The draws favour windows with standard cells: 116 of the 182 windows never
checked lie mostly over an SRAM macro, which the deck takes as a black box
with its pins and straps. Every window was not checked, and at this rate it
would take many hours of draws; the item stays open.

What was not run or stays weak
------------------------------

* LVS and DRC take the SRAMs as black boxes at their LEF pins. The kit has
  no LVS deck, so no device was extracted.
* SRAM timing, power and IR drop rest on typical-only views.
* The mutant run keeps control mutants 96, 97, 102 and 110; the rule run on
  the RTL catches all four.
* The timing model leaves out path exceptions with ``-through`` or ``-to``.
* The SoC's flat timing and ATPG were not run.

.. image:: r18_routed.png
   :width: 400
   :alt: Routed L-shaped block with its signal wiring, eight band SRAMs in the two arms and two line buffers beside the notch
