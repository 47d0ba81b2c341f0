r04: clock tree and routing at both corners
===========================================

The first run to routing used the netlist of commit a7eedf4. The core tree
starts from a buffer at the inner corner of the L. The SRAM clock pins stay
on the register tree, and the constraints are read again once the tree is
built. Hold repair sees the slow and the fast corner.

::

    [INFO CTS-0901]  Latency 281.8 - 298.6 ps, skew 16.8 ps, largest slew at a register 40.3 ps
    [INFO CTS-0901]  Latency 160.8 - 167.6 ps, skew 6.7 ps, largest slew at a register 39.5 ps
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - routing
   * - worst setup slack
     - -1,128.0 ps
     - -1,292.9 ps
     - -1,288.4 ps
   * - failing setup ends
     - 1
     - 1
     - 1
   * - worst hold slack
     - -5.8 ps (ideal clocks)
     - 10.0 ps
     - 8.6 ps
   * - cells
     - 36,722
     - 41,121
     - 42,684
   * - standard-cell area
     - 6,226 um2
     - 6,736 um2
     - 6,854 um2

The one failing end at every stage is the hresetn path of r01. It loses
another 165 ps once the tree is built, because the port budgets then count
from the mean arrival of hclk at its registers.

The SRAM clock pins arrive within the register range: 300 to 304 ps against
296 to 314 ps at the 8,569 core registers (late arrival at SS, estimated
wires). The tree builder takes them as ordinary sinks and builds no macro
tree, so they were not taken off the net and put back after the tree.

Hold repair added about 3,500 buffers at the tree and 1,600 after global
routing. We have not yet split them by endpoint; the plan leaves room for
five buffers at each SRAM input.

Not done here: signal integrity, the GDS merge, and the sign-off run.
The slacks are the layout tool's own, from its extraction.
