r10: sign-off from a clean checkout
===================================

We cloned commit 7b97c74 into an empty folder, with an empty HOME, and ran
``make final handoff``, then ``signoff run signoff/occ.toml --record``, then
``make own-checks``, on 8 threads. The flow took 1 min 32 s from synthesis to
GDS and the hand-off views, the sign-off command 13 min 5 s, and the
project's own checks 1 min 16 s. Since r09 the sign-off configuration gained
its crossing and structure entries, and the scan check learned the 13 and 3
split of the chains.

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  slack        36 of 36 items passed
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 21 points of power.sources; VSS at the 21 points of power.sources
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS occ: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout::

    core chains: 658 to 659 registers
    fabric chains: 528 to 529 registers
    SCAN PASS: 16 chains shift
    scan simulation rejects a cut chain
    XPROP PASS
    CHECK FLOORPLAN PASS
    PORT SKEW PASS
    SLVT 4552 10.2%, LVT 1438 3.2%, RVT 38466 86.5% of 44456 counted
    VT MIX PASS

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r10
   * - setup slack at SS, func and shift
     - 15.5 ps, 675.1 ps
   * - hold slack, FF, TT and SS
     - 3.1 ps, 11.6 ps, 22.5 ps
   * - clock skew, mean arrival at SS, register clock slew at TT
     - 26.4 ps, 269.2 ps, 33.3 ps
   * - port skew
     - 13.9 ps
   * - static IR drop at the SoC's connection points
     - 2.15% (15.0 mV)
   * - power, of which SRAMs, and leakage (typical corner)
     - 58.5 mW, 47.4 mW, 1.37 mW
   * - line and branch coverage, mutants caught (all, control)
     - 99.7%, 99.6%, 100%, 80%
   * - synthesized cells, placed cells, cell area
     - 34,957, 44,456, 7,132 um2
   * - utilization over the core's bounding square, die area
     - 49.7%, 41,006 um2
   * - throughput, boundary stall (workload), worst boundary stall
     - 4,000 cycles per 1,000 pixels, 40 cycles, 14,380 cycles

The sign-off figures went into ``runs/signoff.csv``, which later runs are
held to. The SRAM paths, the SRAM power and so the IR drop rest on the SRAMs'
typical-only views, and are estimates. Hold at the fast corner has 3.1 ps
left, which is thin: the flow's repair aims at 10 ps, and the gap is between
its estimate and sign-off's extraction. The RTL testbench took 40.7 s over
its ten runs in this run, just over the 40 s that the bench aims at.

.. image:: r10_placed.png
   :width: 300

r11 repeated the whole build with ``make signoff`` from a clean checkout of
commit 2d3fcf4, which adds a planted fault for the four-state check and the
port-skew check's failing bound. The layout came out the same, every figure
matched ``runs/signoff.csv``, and all 30 checks passed (15 min 13 s in all)::

    PASS  faults       1 of 1 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS occ: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The bench's ten runs took 34.5 s together in r11.
