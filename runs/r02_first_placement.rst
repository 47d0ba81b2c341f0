r02, r03: first placement, and the repair that gave up
======================================================

The first placement of the whole netlist ended with 165 failing ends and a
worst slack of -1,131 ps. The worst end is the hresetn path into the core
reset synchronizer (see r01), which no repair can mend. Of the others, 156
were in the reprojection, where the operand select of the shared multiplier
runs into the partial products in the same cycle, 7 in the compare unit
(-49.8 ps) and 1 in the depth input (-5.6 ps).

::

    Startpoint: hresetn (input port clocked by hclk)
    Endpoint: u_bus_reset_sync.stage_1$_DFF_P_
      2000.00 2003.02 ^ input external delay
                 -1131.31   slack (VIOLATED)

    Startpoint: u_reproject.stage_valid[16]$_DFF_P_
    Endpoint: u_reproject.u_first_multiply.high_slice[30]$_DFF_P_
                 -353.07   slack (VIOLATED)

The setup repair judges its progress by the worst end. With one end a full
period out of reach it took the target as unreachable, stopped after a few
steps and left the reprojection paths 350 ps short. The layout tool can be
told to close every end within reach instead. That setting lives in the
tools' hook, and r03 is the same netlist with it.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - worst slack
     - -1,131.3 ps
     - -1,131.2 ps (hresetn only)
   * - next worst end
     - -353.1 ps (reprojection)
     - -4.9 ps (reprojection)
   * - failing ends
     - 165
     - 4
   * - total negative slack
     - -32,150.8 ps
     - -1,137.9 ps
   * - standard-cell area
     - 6,320 um2
     - 6,415 um2

Failing ends by unit in r03: u_bus_reset_sync 1 (-1,131.2 ps), u_reproject 3
(-4.9 ps).

The picture of r04's placement (``r04_placed.png``) shows the same shape. The
logic gathers in the middle of the L and in the bank channels, and the strip
along the notch edge stays nearly empty although the alpha pins are there.
r06 guides the dilation and compare registers into it.

The hresetn path needed the RTL to take the core copy of hresetn from a
fabric register, so that the crossing starts at a flop. r07 has that change.
