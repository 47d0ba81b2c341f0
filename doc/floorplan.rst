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
core.

The plan put the block at about 48,000 placed cells, 10,500 to 12,000 of
them clock tree, repair and hold buffers, with about five hold buffers on
every SRAM input. Release 1.0 placed 44,553 cells (7,139 um2), 5,718 of them
hold buffers, and filled 58.1% of the L core. Release 1.1 places 38,865
cells (6,655 um2) and fills 56.6%, because the early SRAM clocks and the
scan order after the tree leave 522 hold buffers (run r17).
The outline stays as frozen.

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
about equal distance from both arms. The tree is estimated with M5's wire
values. After the tree the constraints are read again, so that the port
budgets count from the mean clock arrival at the registers. The SRAM pins
and the clock gates are not part of that mean.

Each SRAM clock pin is driven from its wrapper's clock gate through a BUFx4
placed at the pin. The gate's ICGx1 alone would give the 25 fF pin about
228 ps of slew at TT, and the tree builder leaves a net with one sink
unbuffered. The gate itself is a sink of the register tree.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The SRAM pins are scheduled ahead of the registers, so that the macro
inputs, which are a register, one gate and a short wire, meet hold at FF
without buffers. The read path (access, merge, ``pending_word``) gains the
same offset. Arrivals are taken halfway between the early and the late
arrival, as sign-off takes the registers' mean. We size the offset from run
r16's routed layout with sign-off's extraction, moving each macro's worst
slack back by its own offset to what it would be with the pins at the
registers' mean. The offset at FF is 0.645 of that at SS, because the gate,
its buffer and the tree branch scale together.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - worst SRAM input hold at FF, pins at the mean
     - -16.5 ps (``u_bank_6``: +39.1 ps at 55.6 ps ahead)
   * - hold to gain at FF: that, the 10 ps hold margin and 5 ps for the checks
     - 31.5 ps, so at least 49 ps at SS
   * - worst SRAM input setup at SS, pins at the mean
     - 158.9 ps (``u_dilate.u_line_0``: +64.7 ps at 94.2 ps ahead)
   * - worst gate enable setup at SS, pins at the mean
     - 154.7 ps (``u_dilate.u_line_0``)
   * - most offset at SS: the lesser, less the 10 ps margin and 5 ps
     - 140 ps
   * - window held by the flow
     - 49 to 140 ps at SS, at least 32 ps at FF

The 5 ps cover the macros' 50 ps setup and hold checks, which the
constraints leave underated while they derate the macros' delays by 10%.
The clock-tree stage and every post-route timing session fail when a pin
falls outside the window.

The clock-tree stage sets a latency on each SRAM pin, and the tree builder
builds it as skew. It gets there partly by making the registers later:
asked for 100 ps in run r16 it put the pins 83 to 94 ps ahead at SS and
moved the registers' mean from 269.2 to 310.9 ps. We ask for 70 ps, near the
window's low end, to keep the tree short. In run r17 the pins come 57 to
66 ps ahead at SS and 34 to 42 ps at FF after routing, with 23 to 25 ps of
slew at SS, and the SRAM inputs keep at least 25.8 ps of hold at FF and
97.7 ps of setup at SS. The registers' mean is given in the integration
notes.

The gate's enable is the macro's ``ce_in``, and the ICGx1 wants 57 to 70 ps
of setup at SS at the gate's clock pin, which is the gate and buffer delay
(about 77 ps at SS) ahead of the macro pin. The enable therefore has
888 - 66 - 77 - 71 - 27 = 647 ps for its register, the select logic and the
wire. Run r17 leaves at least 94.0 ps of it at SS (``u_bank_0``) and
459.7 ps at FF.

Scan
----

Every flop but the 14 synchronizer flops becomes an SDFH after the floorplan.
After the first global placement the flops of each domain are ordered in a
serpentine over 20 um bands and cut into chains, so that placement sees the
scan wires. Once the clock tree stands, the chains are stitched again: each
domain's flops are taken leaf by leaf in the order of a walk down its tree,
nearest flop first within a leaf, and cut into chains of the same lengths.
A hop between two flops of one leaf has the same clock edge at both ends and
needs no hold buffer. Repair cells that stood on the old hops are removed.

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

In run r17, 96% of the hops join two flops of one leaf (8,561 core flops on
376 leaves, 1,586 fabric flops on 125). A buffer drives each ``scan_out``
from the last flop of its chain.

Margins
-------

* Core clock: 27 ps of setup uncertainty, 5% OCV on cells and nets, 10% on the
  SRAMs. Recovery keeps 15 ps of setup on every end, and sign-off reads
  15.8 ps at SS in run r17, with the SRAM paths as estimates.
* Hold: 10 ps of margin in repair, at the fast corner as well, and 12 ps in
  the hold ECO on sign-off's extraction. Hold repair, and only hold repair,
  may use the kit's hold cells (HB1xp67 to HB4xp67). Sign-off reads 12.4 ps
  at FF in run r17.
* SRAM inputs: the clock offset leaves 25.8 ps of hold at FF and 97.7 ps of
  setup at SS (run r17), see `SRAM clock offset`_.
* Area: 54% at the floorplan leaves 46% of the L free for the tree, repair
  and hold buffers. Release 1.0's hold repair added 5,718 buffers; release
  1.1's adds 522 (run r17).
