r13: sign-off from a clean checkout, with the hold ECO
=====================================================

We cloned commit 736712e into an empty folder, with an empty build folder
and an empty HOME, and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``.
It took 18 min 26 s: 2 min from synthesis to the hand-off views, the hold
stage included, 10 min 20 s in the sign-off command and 6 min in the
project's own checks, of which the full-size frame took 2 min 18 s.
The layout is the one of run r12, DEF for DEF.

Since r11 the flow times routed layouts on sign-off's extraction with one
corner a session (run r12), recovery keeps 15 ps of setup, and the hold
stage repairs the fast corner to 12 ps on the routed, recovered database.
The bench gained ``reset_sweep`` and lost 0.85 ms of traffic that no check
needed, the full-size frame and the rule checks joined the project's own
checks, and the locked limits gained the die-area goal.

::

    PASS  macros       11 of 11 items passed, 82 s
    PASS  bench        15 of 15 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 92 s
    PASS  slack        36 of 36 items passed, 122 s
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    PASS  gatesim      22 of 22 items passed, 524 s
    PASS  drc          3 of 3 items passed, 563 s
    PASS  mutants      2 of 2 items passed, 611 s
    PASS  ir           2 of 2 items passed, 617 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS occ: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The hold stage and the project's own checks on the same layout::

    before TIMING func fast: setup 221.46 ps, hold 3.73 ps
    HOLD added 97 cells, 7.07 um2; 3 cells resized; 200 nets routed again
    after  TIMING func fast: setup 221.45 ps, hold 12.06 ps
    after  TIMING func slow: setup 15.07 ps, hold 27.95 ps
    after  PORTS func fast: input hold 15.14 ps, output hold 51.10 ps
    SCAN PASS: 16 chains shift
    XPROP PASS
    FIGURE cycles_per_kpixel 4000
    FIGURE boundary_stall_cycles 0
    depth_ready: 6291450 cycles low inside frames in the round after a transfer, 0 outside it (0 at a row start, 0 at a last pixel)
    BENCH PASS
    RULES PASS workload
    RULES PASS core_reset,seed=2
    RULES MUTANT 96_event_base_without_row_start: caught
    RULES MUTANT 97_first_row_without_reset: caught
    RULES MUTANT 102_lead_rows_outside_arming: caught
    RULES MUTANT 110_bank_2_sweep_in_reset: caught
    CHECK FLOORPLAN PASS
    PORT SKEW PASS
    TIMING TARGET PASS
    SLVT 4499 10.1%, RVT 38631 86.7% of 44553 counted
    VT MIX PASS

Each own check also rejected its planted bad input: a cut scan chain, a
wrong expected alpha in the full-size frame, a line-buffer sweep that skips
its last word, a 5 ps port-skew bound, 3.1 ps of hold, and an SLVT-heavy
netlist.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - r11
     - r13
   * - setup slack at SS, func and shift
     - 15.5 ps, 675.1 ps
     - 15.4 ps, 675.1 ps
   * - hold slack, FF, TT and SS
     - 3.1 ps, 11.6 ps, 22.5 ps
     - 12.1 ps, 19.6 ps, 27.9 ps
   * - hold at FF on port paths, inputs and outputs (hold stage)
     - 
     - 15.1 ps, 51.1 ps
   * - clock skew, mean arrival at SS, register clock slew at TT
     - 26.4 ps, 269.2 ps, 33.3 ps
     - 26.4 ps, 269.2 ps, 33.3 ps
   * - port skew
     - 13.9 ps
     - 13.9 ps
   * - static IR drop at the SoC's connection points, VDD and VSS
     - 2.15%
     - 2.15% (15.0 mV), 1.68% (11.8 mV)
   * - power, of which SRAMs, and leakage (typical corner)
     - 58.5 mW, 47.4 mW, 1.37 mW
     - 58.4 mW, 47.4 mW, 1.37 mW
   * - line and branch coverage
     - 99.7%, 99.6%
     - 99.73%, 99.57%
   * - mutants caught, all and control (sign-off); survivors caught by the rule run
     - 100%, 80%; none
     - 100%, 80%; 4 of 4
   * - bench runs' simulated and wall time
     - 3.72 ms, 34.5 s
     - 2.57 ms, 23.2 s
   * - full-size frames: cycles per 1,000 pixels, stall past the blanking
     - not run
     - 4,000, 0 cycles
   * - synthesized cells, placed cells, cell area
     - 34,957, 44,456, 7,132 um2
     - 34,957, 44,553, 7,139 um2
   * - Vt mix, SLVT and RVT
     - 10.2%, 86.5%
     - 10.1%, 86.7%
   * - die area against the goal of 41,006.25 um2
     - 41,006 um2 (no goal)
     - 41,006 um2, goal met

What was not run or stays weak:

* The sign-off's mutant run keeps mutants 96, 97, 102 and 110, because the
  rules they break sit on internal registers or inside the SRAM instances,
  which its bench may not reach. The rule run on the RTL catches all four.
  Mutant 97 is caught only from the unknown power-up state.
* The full-size frame has no reset, back-pressure or input gap.
* The SRAM figures rest on typical-only views.
* The flat timing of the SoC was not run; the block keeps 12.1 ps of hold at
  FF for the 4 to 6 ps that it has read worse elsewhere on this kit.

.. image:: r13_routed.png
   :width: 400
   :alt: Routed L-shaped block with its signal wiring, eight band SRAMs in the two arms and two line buffers beside the notch
