r15: release 1.0 from a clean checkout of 4e41682
=================================================

We cloned commit 4e41682 into an empty folder, with an empty build folder
and an empty HOME, and ran ``make signoff THREADS=8``, then
``signoff run signoff/occ.toml --release --out build/signoff/release`` on
the same build. ``make signoff`` took 23 min 15 s and wrote the hand-off
views on its way. The release run took 11 min 30 s. Both gave SIGNOFF
PASS, and every check of the project's own passed and rejected its planted
bad input.

Trial run r14
-------------

The same two commands on commit 3f32dd4 (run r14) also both passed, in
21 min 51 s and 13 min 24 s. Another build ran beside its first 6 minutes,
so those times are high. Reading the views of r14 turned up
two faults, which commits e00fd59 and 4e41682 fixed before this run:

* The abstract closed the whole 202.5 um bounding box on every layer, notch
  included. The SoC could then neither place the scaler in the notch nor
  reach the alpha pins, which stand 72 nm inside the notch edge. The
  hand-off now clips every obstruction to the L and opens a path on M4 from
  each alpha pin to the notch edge, with the wide-metal spacing of 72 nm on
  each side. A new own check holds the abstract to this and looks in the
  GDS for other metal in those paths. It rejects the unclipped abstract.
* The flow's ``PORTS`` line took the first clock group's path and so gave
  15.14 ps of input hold at FF, where the fabric inputs hold 14.62 ps.
  The hand-off now also writes each interface's worst setup at SS and hold
  at FF, on OpenROAD's timer and one corner a session (``port_slack.txt``).
  There the worst input is ``scan_in[10]`` at 14.2 ps and the worst output
  ``scan_out[1]`` at 66.3 ps, the latter equal to sign-off's own
  ``output_hold/func/FF``. The flow's timer places the port reference
  registers a little differently, so its port figures (14.62 and 51.10 ps)
  differ from these. We quote OpenROAD's figures, which agree with sign-off's
where sign-off gives one.

Neither fix touches the layout. The final DEF of r15 is byte for byte that
of r14, and of a third build at six threads.

Sign-off
--------

From ``make signoff``::

    PASS  slack        36 of 36 items passed, 156 s
    PASS  lvs          7 of 7 items passed, 207 s
    PASS  routing      6 of 6 items passed, 307 s
    PASS  ir           2 of 2 items passed, 590 s
    PASS  gatesim      22 of 22 items passed, 637 s
    PASS  drc          3 of 3 items passed, 678 s
    PASS  mutants      2 of 2 items passed, 731 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 2 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS occ: 30 passed; not applicable: frozen, antenna, rebuilt, levels

From the release run::

    PASS  slack        36 of 36 items passed, 138 s
    PASS  routing      6 of 6 items passed, 386 s
    PASS  drc          3 of 3 items passed, 618 s
    PASS  mutants      2 of 2 items passed, 681 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 3 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS occ: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report holds ``release: true`` and lists no check as not run. The four
checks that do not apply are the same in both runs: nothing is frozen or
rebuilt, the kit has no antenna rules, and the block holds no hardened
partition.

The own checks on the same layout::

    HOLD added 97 cells, 7.07 um2; 3 cells resized; 200 nets routed again
    after  TIMING func fast: setup 221.45 ps, hold 12.06 ps
    after  TIMING func slow: setup 15.07 ps, hold 27.95 ps
    SCAN PASS: 16 chains shift
    XPROP PASS
    FIGURE cycles_per_kpixel 4000
    FIGURE boundary_stall_cycles 0
    BENCH PASS
    RULES MUTANT 96_event_base_without_row_start: caught
    RULES MUTANT 97_first_row_without_reset: caught
    RULES MUTANT 102_lead_rows_outside_arming: caught
    RULES MUTANT 110_bank_2_sweep_in_reset: caught
    CHECK FLOORPLAN PASS
    PORT SKEW PASS
    ABSTRACT PASS: no obstruction in the notch, the L closed on 20 layers, 12 of 176 signal pins reached from the notch
    ABSTRACT FAIL: layer Active obstructs the notch ((121500,131490;202500,202500))   (planted: the unclipped abstract)
    TIMING TARGET PASS
    VT MIX PASS

Against the closure build
-------------------------

The record check compared the 16 figures of ``runs/signoff.csv``, written
by run r13, and each of them came out as recorded, to the digits stored
there. The 97 figures of the two release-candidate reports (r14 and r15)
are equal but for the bench's wall time. r13's own DEF is gone with its
machine, so the layouts of r13 and r15 were compared only through those
figures.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - r13
     - r15
   * - setup slack at SS, func and shift
     - 15.4 ps, 675.1 ps
     - 15.4 ps, 675.1 ps
   * - hold slack, FF, TT and SS
     - 12.1 ps, 19.6 ps, 27.9 ps
     - 12.1 ps, 19.6 ps, 27.9 ps
   * - clock skew, mean arrival of core_clk at SS and FF, port skew
     - 26.4 ps, 269.2 ps, 178.8 ps, 13.9 ps
     - 26.4 ps, 269.2 ps, 178.8 ps, 13.9 ps
   * - static IR drop at the connection points, VDD
     - 2.15% (15.0 mV)
     - 2.15% (15.0 mV)
   * - power, of which SRAMs, and leakage (typical corner)
     - 58.4 mW, 47.4 mW, 1.37 mW
     - 58.4 mW, 47.4 mW, 1.37 mW
   * - line and branch coverage, mutants caught (all, control)
     - 99.73%, 99.57%; 100%, 80%
     - 99.73%, 99.57%; 100%, 80%
   * - synthesized cells, placed cells, cell area
     - 34,957, 44,553, 7,139 um2
     - 34,957, 44,553, 7,139 um2
   * - Vt mix, SLVT and RVT
     - 10.1%, 86.7%
     - 10.1%, 86.7%
   * - die area against the goal of 41,006.25 um2
     - 41,006 um2, met
     - 41,006 um2, met
   * - bench wall time (11 runs, 2.57 ms simulated)
     - 23.2 s
     - 27.9 s
   * - ``make signoff``, whole
     - 18 min 26 s
     - 23 min 15 s

The longer times come from the replaced machine, on the same thread count.

Views
-----

``make handoff`` wrote these in r15, into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - file
     - size
   * - ``rhodolite_occ.gds``
     - 65.6 MB
   * - ``rhodolite_occ.lef`` (178 pins, obstructions on the L)
     - 31 kB
   * - ``rhodolite_occ_ss.lib`` (0.63 V, 100 C), ``rhodolite_occ_ff.lib`` (0.77 V, 0 C)
     - 464 kB, 465 kB
   * - ``rhodolite_occ.v``
     - 8.7 MB
   * - ``rhodolite_occ.spef``
     - 75.9 MB
   * - ``rhodolite_occ_func.sdc``, ``rhodolite_occ_shift.sdc``
     - 80 kB each
   * - ``vt_counts.txt``, ``port_slack.txt``
     - 2 kB, 1 kB

What was not run or stays weak
------------------------------

* DRC ran on 89 of the die's 441 windows of 10 um, as sign-off draws them.
  Four further draws on the same build (``signoff run --only drc --seed N``
  for N of 1 to 4, 15 to 17 minutes each, side by side) each passed on 89
  windows. The draws overlap, and we did not count how many windows they
  cover together.
  72,358 markers lie in 15 rules that stock blocks break too, and sign-off
  does not judge them.
* LVS and DRC take the SRAMs as black boxes at their LEF pins. The kit has
  no LVS deck, so no device was extracted.
* SRAM timing, power and IR drop rest on typical-only views.
* The mutant run keeps control mutants 96, 97, 102 and 110; the rule run on
  the RTL catches all four.
* The timing model leaves out path exceptions with ``-through`` or ``-to``.
* The SoC's flat timing and ATPG were not run.

.. image:: r15_routed.png
   :width: 400
   :alt: Routed L-shaped block with its signal wiring, eight band SRAMs in the two arms and two line buffers beside the notch
