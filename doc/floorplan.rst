Floorplan
=========

The block is an L. The display scaler owns the north-east notch, 40% of the
die width by 35% of its height, and the die is drawn as the L polygon, so
that no row, cell or wire reaches into the notch. The core sits four rows
(1.08 um) inside the die edge. The flow builds everything below from
``flow/config.tcl`` and finds the macros and ports by name pattern.

Outline
-------

We sized the outline once, from the first synthesis of the whole RTL, and
froze it. Later netlists only report the side they would ask for.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, synthesized, with their scan twins (SDFH for DFFHQN)
     - 5,971 um2 (33,514 cells)
   * - SRAMs: 8 x 16.72 x 84.0 and 2 x 16.72 x 42.0
     - 12,640 um2
   * - L core at 54% utilization
     - 18,611 / 0.54 = 34,465 um2
   * - core side, with 14% of the square in the notch
     - sqrt(34,465 / 0.86) = 200.2 um
   * - die side, with the 1.08 um margin, rounded up to a row
     - 202.5 um
   * - inner corner of the L
     - (121.50, 131.49) um
   * - measured L core, utilization at the floorplan
     - 34,384 um2, 54.1%

The notch takes 40% of the width (81.0 um) and 35% of the height, rounded to
whole rows (71.0 um). The floorplan check holds the placed design to the
notch shares within 1% and to a utilization between 45% and 70% over the L
core. Clock tree, repair and hold buffers grow the 54% to about 57% at
routing (6,854 um2 of cells in run r04).

Macros
------

The SRAM pins run on M4 along one vertical edge, so every macro stands
upright. Banks sit in facing pairs, the even bank mirrored (MY) and the odd
one upright (R0), so that both pin edges face a 20 um channel that holds the
two bank engines. A pair is 53.44 um wide and 84 um tall. All macros sit
flush with the core edge, which leaves no short rows between a macro and the
edge.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower-left corner (um)
     - place
   * - ``u_bank_2``, ``u_bank_3``
     - MY, R0
     - (1.08, 117.46), (37.80, 117.46)
     - west edge, upper pair (row group 1)
   * - ``u_bank_0``, ``u_bank_1``
     - MY, R0
     - (1.08, 26.98), (37.80, 26.98)
     - west edge, lower pair (row group 0)
   * - ``u_bank_4``, ``u_bank_5``
     - MY, R0
     - (88.06, 1.10), (124.78, 1.10)
     - south edge under the notch (row group 2)
   * - ``u_bank_6``, ``u_bank_7``
     - MY, R0
     - (147.98, 1.10), (184.70, 1.10)
     - south edge, east end (row group 3)
   * - ``u_dilate.u_line_0``, ``u_line_1``
     - MY, MY
     - (63.70, 159.46), (63.70, 110.98)
     - west arm, north-east corner, pins east

The west pairs stack from the top edge with 6.48 um between them, which
leaves 26 um at the south end of the west edge for the depth pins and the
reprojection. The south pairs stand side by side with 6.48 um between them.

The line buffers face a 40 um strip along the notch's inner edge that holds
the dilation, compare and alpha registers. Placement keeps the 758 registers
of ``u_dilate`` and ``u_compare`` to a region over the strip, reaching 20 um
below the notch edge, and drops the region once the cells are placed, so that
the clock tree and hold repair are not hemmed in by it. Side by side they would
narrow that strip to 19.5 um, so they stack in one column. The lower one then
reaches 20.5 um below the notch edge, 41 um west of the inner corner.

Keep-outs: rows are cut 2.16 um around every macro. With 138 inputs on a
256x128 bank, five hold buffers an input (0.073 um2 each for BUFx2) take
about 50 um2, against 840 um2 of channel on each bank's side.

Pins
----

Signal pins use M4 on vertical edges and M5 on horizontal ones, at a
0.576 um pitch unless noted.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - stretch (um)
   * - ``core_clk``, ``core_rst_n``, ``depth_*``
     - west
     - y 7.7 to 19.8, under the lower bank pair
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - x from 6.0, at 0.528 um
   * - ``hclk``, ``hresetn``, ``ahb_*``, ``irq``
     - south
     - after the test pins, at 0.528 um
   * - ``overlay_*``
     - south
     - ending at x 84.4, west of the banks
   * - ``alpha_*``
     - notch inner edge
     - y 139.5 to 145.8

The south pitch shrinks to whole M5 tracks where the 142 pins would
otherwise reach the south banks. The router treats the notch as wide metal,
so the alpha pins stop 72 nm inside the notch edge, the wide-metal spacing of
M4.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
   * - M5
     - straps
     - 0.12, 5.4
   * - M5 over each SRAM
     - straps across the macro's M4 supply bars
     - 0.12, 2.16
   * - M6
     - straps
     - 0.288, 5.4
   * - M7
     - straps that join M6 to M8
     - 0.544, 10.8
   * - M8
     - mesh
     - 2.0, 10.8
   * - M9
     - mesh; these straps are the block's supply pins
     - 1.6, 10.8

M6 and M8 both run horizontally, so the M7 straps carry the connection
between them. The vias between M6 and M7 use a 0.078 um cut pitch, and those
between M8 and M9 0.114 um. Signals route on M2 to M7, with clocks from M4.
Taps stand every 20 um, inside the 30 um rule. Fed at the SoC's connection
points on every other M9 strap, 43.2 um apart, the grid of run r07 (straps at
half this density above M4) dropped 5.24% on VDD. Doubling M7, M8 and M9
brought that to 3.54%, and M5 and M6 at 5.4 um to 2.15% (15.0 mV, run r09),
against the 3% limit. The VDD and VSS pairs on M9 keep their places, so the
feed points stay on them.

Clock tree
----------

The core tree starts from a buffer 6 um inside the inner corner of the L, at
about equal distance from both arms. The SRAM clock pins are ordinary sinks
of the register tree, and their latency falls inside the registers' range.
The tree is estimated with M5's wire values. After the tree the constraints
are read again, so that the port budgets count from the mean clock arrival.
Run r08 has 18.2 ps of skew on the core tree (271 to 289 ps of latency) and
11.8 ps on the fabric tree.

Scan
----

Every flop but the 14 synchronizer flops becomes an SDFH after the floorplan.
After the first global placement the flops of each domain are ordered in a
serpentine over 20 um bands and cut into chains.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops each
   * - 0 to 12
     - ``core_clk``
     - 658 or 659
   * - 13 to 15
     - ``hclk``
     - 528 or 529

A buffer drives each ``scan_out`` from the last flop of its chain.

Margins
-------

* Core clock: 27 ps of setup uncertainty, 5% OCV on cells and nets, 10% on the
  SRAMs. Every end meets after placement (32.6 ps) and at sign-off (23.6 ps
  in run r07), with the SRAM paths as estimates.
* Hold: 10 ps of margin in repair, at the fast corner as well. Sign-off reads
  8.1 ps at FF.
* Area: 54% at the floorplan leaves 46% of the L free for the tree, repair
  and hold buffers, of which hold repair alone adds about 5,000 (run r06).
