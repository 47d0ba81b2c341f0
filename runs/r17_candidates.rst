r16 and r17: release 1.1 candidates
===================================

Both runs started from a clean checkout with an empty build folder and an
empty HOME, with ``make signoff THREADS=8``. Each gave SIGNOFF FAIL on the
record check alone, as expected once the figures moved: power, cell area and
wire length fell by far more than the 2% that the record allows.

r16, commit f6b3db1
-------------------

The first layout with the gated SRAM clocks, the early SRAM clock pins
(asked for 100 ps), the scan order after the tree and the hold cells. The
design review of the change worked its concrete cases on the identical
trial layout of this commit (``doc/design_review.rst``, Q1 to Q6).

::

    FAIL  record       15 of 18 items passed, 0 s
            fail cell_area_um2: 6755.6, recorded as 7138.8 (within 143)
            fail power_mw: 34.4, recorded as 58.396 (within 1.17)
            fail wire_length_um: 3.7585e+05, recorded as 4.2274e+05 (within 8.45e+03)
    SIGNOFF FAIL occ (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Its own checks failed on the rule run, because the SRAM rule checker still
sampled the macro clock pin (finding P2); commit ca13de6 fixed that after
this checkout. The review found that the flow read the SRAM pins' late
arrival against the registers' mean taken halfway between early and late,
so the offset read about 16 ps low, and that the tree builder had made
every register about 40 ps later at SS to build it (Q1, Q2). Read alike,
the pins stood 83 to 94 ps ahead at SS and 54 to 61 ps at FF. The offset's
window in the floorplan notes comes from this run's routed layout.

r17, commit 4365631
-------------------

The SRAM pins asked for 70 ps, the window checked in the clock-tree stage
and after routing, and the review's other fixes in. The same sign-off
verdict, and every own check passed and rejected its planted bad input::

    PASS  clocks       16 of 16 items passed, 242 s
    PASS  power        4 of 4 items passed, 571 s
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  record       15 of 18 items passed, 0 s
    SIGNOFF FAIL occ (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
    SRAM CLOCK PASS at the slow corner
    SRAM CLOCK PASS at the fast corner
    SCAN PASS: 16 chains shift
    SCAN FRAME PASS build/flow/final/occ_final.v
    RULES MUTANT bank_merge_read_late: caught
    RULES MUTANT bank_retire_read_late: caught
    RULES MUTANT line_queue_read_late: caught
    TIMING TARGET PASS
    Error: cts.tcl, 49 SRAM CLOCK FAIL at the slow corner, outside the offset's window: u_bank_0.u_sram.u_macro -11.7 ps, ...   (planted: no tree option)

``signoff run signoff/occ.toml --record`` on the same build then wrote
``runs/signoff.csv``: 16 figures, with SIGNOFF PASS on the other 29 checks (the record check does not compare in a recording run).

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - r17
   * - SRAM pins ahead of the registers' mean, SS and FF, after routing
     - 83 to 94 ps, 54 to 61 ps
     - 57 to 66 ps, 34 to 42 ps
   * - registers' mean arrival of ``core_clk`` at SS, TT and FF
     - 310.9, 242.1, 205.8 ps
     - 291.9, 227.2, 193.5 ps
   * - setup at SS, hold at FF
     - +15.6 ps, +12.1 ps
     - +15.8 ps, +12.4 ps
   * - SRAM inputs: worst setup at SS, hold at FF
     - 64.7 ps, 38.9 ps
     - 97.7 ps, 25.8 ps
   * - power
     - 34.4 mW
     - 34.4 mW
   * - placed cells, cell area, hold buffers
     - 39,480, 6,756 um2, 923
     - 38,865, 6,655 um2, 522
