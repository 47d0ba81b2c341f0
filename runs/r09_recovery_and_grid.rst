r09: leakage recovery, the denser supply grid, and sign-off
===========================================================

Two changes followed r07. The routed database now passes a recovery stage
that moves LVT and SLVT cells to RVT by setup slack, and the supply grid
above M4 doubled after sign-off fed the grid at the SoC's connection points.

Recovery
--------

Steps at 150, 100, 70, 50 and 35 ps of setup slack move every data-path cell
above them to RVT, then put back the cells on any path under 10 ps. The
swaps keep each cell's footprint, so nothing is routed again.

::

    RECOVERY Vt before: R 32518 L 4007 SL 7931, worst setup 53.6 ps
    RECOVERY above 150 ps:  2597 cells to RVT, worst setup 11.8 ps
    RECOVERY above 100 ps:  2266 cells to RVT, worst setup 10.2 ps
    RECOVERY above  70 ps:   732 cells to RVT, worst setup 10.2 ps
    RECOVERY above  50 ps:   353 cells to RVT, worst setup 10.1 ps
    RECOVERY above  35 ps:     0 cells to RVT, worst setup 10.1 ps
    RECOVERY Vt after: R 38466 SL 4552 L 1438

At the slow corner the leakage of the standard cells fell from 0.71 mW to
0.47 mW (the SRAMs add 1.29 mW either way). SLVT is 10.2% of the cells and
RVT 86.5%.

Supply grid
-----------

::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.2409 % (at most 3), 36.7 mV at clkbuf_leaf_14_core_clk_tree3828 (57.294, 80.73)
            fail drop/VSS: 4.4694 % (at most 3), 31.3 mV at clkbuf_leaf_14_core_clk_tree3828 (57.294, 81)

The drop was spread over the whole block, 26 to 37 mV, so the M7 to M9 mesh
between the feed points carried most of it. M7 straps and the M8 and M9 mesh
at a 10.8 um pitch, with 2.0 um M8 straps, took VDD to 3.54%, with a hot spot
east of bank 1. M5 and M6 straps at 5.4 um, the kit's own pitch, took it to
2.15%.

.. list-table::
   :header-rows: 1

   * - grid above M4
     - VDD drop
   * - M5, M6 at 10.8 um; M7, M8, M9 at 21.6 um (r07)
     - 5.24%
   * - M7, M8, M9 at 10.8 um
     - 3.54%
   * - M5, M6 at 5.4 um; M7, M8, M9 at 10.8 um (r09)
     - 2.15% (15.0 mV)

Sign-off
--------

The full run on commit 28ee28d (20 min 42 s on a busy machine) passed 26
checks, timing, layout, DRC, LVS, gate simulation and mutants among them.
``structure`` and ``crossings`` still need entries in the sign-off
configuration, and ``record`` a committed row.

.. list-table::
   :header-rows: 1

   * - figure
     - r09
   * - setup slack, func and shift, SS
     - 15.5 ps, 675.1 ps
   * - hold slack, worst corner
     - 3.1 ps
   * - clock skew, latency, register clock slew
     - 26.4 ps, 269.2 ps, 33.3 ps
   * - port skew
     - 13.9 ps
   * - router violations
     - 0
   * - static IR drop at the SoC's feed points
     - 2.15%
   * - power, leakage (typical corner)
     - 58.5 mW, 1.37 mW
   * - placed cells, cell area
     - 44,456, 7,132 um2

The SRAM paths, their power and the IR drop rest on the SRAMs' typical view,
so they are estimates. Hold has 3.1 ps left at the fast corner; the flow's
own repair aims at 10 ps, and the gap lies between its estimate and
sign-off's extraction.
