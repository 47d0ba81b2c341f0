r06: the dilation and compare registers in the strip by the notch
=================================================================

The placements up to r05 left the 40 um strip along the notch's inner edge
nearly empty: the placer gathered the dilation and compare logic in the
middle of the L, away from the line buffer pins and the alpha pins. The plan
puts that logic in the strip.

We kept the 758 dilation and compare registers to a region over the strip
(40 um wide, from 20 um below the notch edge to the top of the core) during
placement. Their logic follows them. The first try kept the region through
the clock tree, and the tree builder then lost skew and slew around it. The
region is now dropped at the end of placement.

::

    PLACEMENT 758 registers of the dilation and compare units kept to the strip
    [INFO CTS-0901]  Latency 296.5 - 320.7 ps, skew 24.2 ps, largest slew at a register 39.7 ps

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (no region)
     - region kept through the tree
     - r06 (region dropped after placement)
   * - placed worst slack
     - -1,143.0 ps (hresetn only)
     - -1,142.8 ps (hresetn only)
     - -1,142.8 ps (hresetn only)
   * - core tree skew, largest register slew
     - 17.9 ps, 40.1 ps
     - 60.5 ps, 68.1 ps
     - 24.2 ps, 39.7 ps
   * - routed worst slack, hold
     - -1,319.7 ps, 8.1 ps
     - -1,290.3 ps, 10.0 ps
     - -1,286.3 ps, 7.1 ps
   * - router violations
     - 0
     - 0
     - 0
   * - cells placed, routed
     - 36,555, 43,210
     - not recorded
     - 36,273, 42,499

Hold repair added 5,150 buffers over the tree and routing stages.
``r06_placed.png`` shows the placement. Sign-off has not been run on r06's
database yet at the time of this record.
