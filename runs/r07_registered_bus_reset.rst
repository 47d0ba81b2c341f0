r07, r08: the registered bus reset, and sign-off on the whole flow
==================================================================

The RTL now starts the core copy of hresetn from an hclk register
(``bus_reset_n_fabric``), so the crossing into ``u_bus_reset_sync`` is bounded
from a flop. Synthesis no longer needs to leave that path out of its aim, and
the last failing end of r02 to r06 is gone.

r07 ran every sign-off check on the final database of commit 3418ef0
(``signoff run signoff/occ.toml``, 13 min 42 s). Timing, layout, DRC and LVS
passed. The checks that failed need the sign-off configuration or the bench,
not the layout.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  gatesim      18 of 20 items passed
            fail synth/test=rows: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors
    ERROR mutants      0 of 1 items passed
            error run: with no mutant on, run test=rows of occ_tb does not pass on the
            RTL as Yosys reads it

.. list-table::
   :header-rows: 1

   * - figure
     - r07 (sign-off)
   * - setup slack, func, SS
     - 23.6 ps
   * - setup slack, shift, SS
     - 658.4 ps
   * - hold slack, worst corner (FF)
     - 8.1 ps
   * - clock skew, latency, register clock slew
     - 23.0 ps, 260.5 ps, 27.3 ps
   * - port skew
     - 10.7 ps
   * - router violations, DRC, LVS
     - 0, pass, pass
   * - static IR drop, fed over every M9 pin shape
     - 2.30%
   * - power, leakage
     - 58.3 mW, 1.40 mW
   * - synthesized cells, registers
     - 34,957, 10,161
   * - placed cells, cell area
     - 44,186, 7,064 um2

The ``rows`` run fails the same way on the RTL as Yosys reads it, so its
cause lies in the RTL or the bench rather than in synthesis. ``structure`` and
``crossings`` need entries in the sign-off configuration (see r05).

The registered bus reset and the status snapshot brought the fabric to 1,586
scan flops against 8,561 in the core. With two fabric chains the longest
chain held 793 flops, so r08 (commit f195583) gives the fabric three chains
and the core thirteen. Sign-off was not run again on r08.

.. list-table::
   :header-rows: 1

   * - figure (layout tool)
     - r07
     - r08
   * - chains, flops each
     - 14 x 611 to 612, 2 x 793
     - 13 x 658 to 659, 3 x 528 to 529
   * - placed worst slack
     - 8.4 ps
     - 32.6 ps
   * - tree worst slack, skew
     - 21.2 ps, 18.9 ps
     - 9.3 ps, 18.2 ps
   * - routed worst slack, hold
     - 14.1 ps, 8.0 ps
     - 23.9 ps, 10.1 ps
   * - hold buffers
     - 5,290
     - 5,302
   * - routed cells, cell area
     - not recorded
     - 43,848, 7,006 um2

The slacks of paths through the SRAMs rest on their typical view, so they are
estimates. The IR drop is fed over all M9 pin shapes rather than at the SoC's
connection points.
