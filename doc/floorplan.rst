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

Release 1.2 rebuilds the tree with the spare flops as sinks, and we tried
the offset the other way once, with an early branch for the SRAMs instead
of later registers (``sram_clock_scheme`` of ``branch``). The tree is built
with no latency, and each SRAM gate is then moved up the tree to the buffer
whose arrival, with an estimate of the wire, puts its pin 95 ps ahead of
the registers' mean at SS. A gate that no buffer within 150 um serves takes
a buffer of its own from the root's net. A second pass corrects each gate by
what the first missed. The tree builder cannot do this itself, because it
balances a gate's branch against the rest of the tree.

The registers' mean came 7.3 ps earlier at the tree stage (311.0 ps
against 318.3 ps at SS on the placement estimate), but banks 2 and 3 and
line buffer 0, which lie over 100 um from the root, came only 49 to 54 ps
ahead at SS and 22.6 to 28.3 ps at FF, under the 32 ps that FF needs. The
latency scheme gives the lower risk at a cost of 7 ps of insertion, so the
flow keeps it.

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

Spare cells
-----------

From release 1.2 the layout carries spare cells, so that a functional fix
after tape-out can be made in metal only. The set is sized by kind and by
place from the changes that it must serve: the usual small fixes anywhere
(an inverted or gated enable, a mux on a select, a held or delayed bit),
and release 1.3's change in the status unit, four 32-bit all-ones detectors
and four gates on the increments into the counters' adders. Release 1.3
moved its gates ahead of the increment registers and tests bits 31 to 1 of
each count with the registered increment, so that the test stays off the
adders' carry chains (*Rhodolite-OCC specification*, section *Status
counters*). It draws on the same kinds of spare.

General clusters
~~~~~~~~~~~~~~~~

A general cluster holds 15 cells in two stacked rows, 2.7 um wide, so that
it also fits the 4.8 um channels between banks. Its outputs are left open.

.. list-table::
   :header-rows: 1

   * - cell
     - for
     - inputs tied
   * - INVx2, BUFx2
     - an inverted bit, a delayed bit or a stronger drive
     - low
   * - NAND2x1, NAND3xp33, NAND4xp25
     - a gated enable, a mux built of NANDs, a wide detector
     - high
   * - NOR2x1, NOR3xp33, NOR4xp25
     - the same with the other polarity
     - low
   * - AOI22xp5
     - a mux on a select, in one gate
     - low
   * - OAI22xp5
     - the same with the other polarity
     - high
   * - XOR2xp5, XNOR2xp5
     - a compare or a parity bit
     - low
   * - DFFHQNx1
     - a held or delayed bit (D tied low)
     - low
   * - TIEHIx1, TIELOx1
     - the cluster's inputs, and a constant for the fix
     -

Two-input gates and the inverter are x1 or x2, because they are the usual
ECO gates on a timed path. The wider gates take the kit's smallest size to
keep the area down.

Every spare is SLVT. A spare cannot be resized in a metal-only change, so it
must be fast enough for a near-critical path as placed. The cost is small:
a cluster leaks 60 nW at TT and 368 nW at SS in SLVT (6 nW and 58 nW in
LVT).

Count and distance
~~~~~~~~~~~~~~~~~~

The count is set by the area goal. Release 1.1 used 6,655 um2 of the
6,850 um2 goal, and we keep about 50 um2 for the tree and hold repair, which
leaves about 145 um2, or some 90 general clusters of 1.44 um2 beside the
status group. Spread over the 18,400 um2 of standard-cell rows, that holds
every row point within 18.5 um (Manhattan) of a cluster's centre, so every
spare of the cluster lies within 20 um.

We then derive which paths a spare at that distance can serve. The two
wire legs (to the spare and back) load an x1 driver at 4.3 kohm and
0.173 fF/um, and the first leg also slows the spare's input edge.

.. list-table::
   :header-rows: 1

   * - at SS, spare at 20 um, from the kit's tables
     - delay
   * - first leg, driver into wire and spare pin
     - 16 ps
   * - SLVT NAND2x1 with that input slew and the second leg
     - 44 ps
   * - the original load behind the slower edge
     - 8 ps
   * - the fix in all
     - 68 ps

A fix at the full distance therefore serves a path with 78 ps of setup
slack at SS and keeps the 10 ps goal. Nearer spares serve tighter paths,
and a second fix of the same kind goes to the next cluster, about twice as
far.

Placement
~~~~~~~~~

The clusters are placed after the first global placement and stitch, by
query:

* The rows' standard cells are counted in 10.8 um tiles, the tiles are
  walked in a serpentine, and the cells are cut into 36 equal shares, with
  one cluster at the centroid of each. These clusters follow the logic's
  density.
* Points of every fourth row on a 2 um grid that lie more than 18.5 um from
  every cluster's centre get one more cluster at the worst point, until
  none is left.
* Each cluster takes the nearest free stretch of two rows. Rows stop at the
  macros' halos and at the notch, so no spare lies over an SRAM or in the
  notch. Row stretches too narrow for a cluster between their end caps (the
  2.1 um gaps beside some banks) are left out of the distance rule.
* The flop of a cluster takes the clock of the nearest scan flop, so the
  clusters in the fabric's area have ``hclk`` flops, and a held bit needs
  no crossing.
* Spares are placed FIRM, so no later placement or repair moves them.

Status group
~~~~~~~~~~~~

The status counters hold software-visible state, where late product
changes are most likely. The counter flops have only QN, so an all-ones
detector of 32 bits is 8 NOR4 on QN, then 2 NAND4 and a NOR2. Release 1.3's
change takes 32 NOR4, 8 NAND4, 4 NOR2 for the detectors and 4 gates on the
increments, 48 gates in all, which the general clusters near the status
unit cannot hold.

A status group of four stacked rows is placed at the centroid of the
status counters' flops, or the nearest free stretch. The midpoint between
the counters and the register block, the other obvious place, lies inside
``u_bank_1``, and the register block is on ``hclk`` while the counters are
on ``core_clk``. Each row is a cluster of its own, with its own ties.

.. list-table::
   :header-rows: 1

   * - cell
     - each row
     - group
   * - NOR4xp25
     - 10
     - 40
   * - NAND4xp25
     - 3
     - 12
   * - NOR2x1
     - 3
     - 12
   * - NAND2x1, INVx2
     - 2 each
     - 8 each
   * - AOI22xp5, OAI22xp5, DFFHQNx1 (``core_clk``)
     - 1 each
     - 4 each
   * - TIEHIx1, TIELOx1
     - 1 each
     - 4 each

The group holds the reference change with 8 NOR4, 4 NAND4 and 8 NOR2 to
spare. The counters' paths are short on slack for it (39.8 to 212.8 ps at
SS in release 1.1), so leakage recovery leaves the status unit's cells at
their Vt, and release 1.3 must time the change on the released layout.

Rules
~~~~~

* Spare gates and ties, and the tie nets, are dont_touch, so no repair,
  hold or fill step moves, resizes or removes them, and their nets get no
  buffers.
* Spare flops are DFFHQNx1 with D tied low, which the scan stitch leaves off
  the chains, so they are the block's only non-scan flops. Their clock comes
  from a leaf, because a flop with a tied clock is an unclocked register to
  the timer and to sign-off. They are not dont_touch, because the tree
  builder stops on a dont_touch sink.
* Leakage recovery skips every cell named ``spare_*``, and the scan
  re-stitch keeps spare buffers although they drive nothing.
* Sign-off's structure check does not count an open spare output as a
  constant output, so the spares need no allowance there.
* A project check (``make check-spares``) holds the final layout's spares to
  those of its base layout: kinds by cluster, master, place and
  orientation, FIRM status, inputs on the cluster's own tie nets, flop clocks
  on the tree, outputs open, and the distance rule. A spare named in
  ``flow/spares_used.txt`` may be connected, and must drive a load. The list
  is empty for release 1.2, whose base layout is its own placement.

Margins
-------

* Core clock: 27 ps of setup uncertainty, 5% OCV on cells and nets, 10% on the
  SRAMs. Recovery keeps 15 ps of setup on every end, and sign-off reads
  15.1 ps at SS in run r20, with the SRAM paths as estimates.
* Hold: 10 ps of margin in repair, at the fast corner as well, and 12 ps in
  the hold ECO on sign-off's extraction. Hold repair, and only hold repair,
  may use the kit's hold cells (HB1xp67 to HB4xp67). Sign-off reads 12.1 ps
  at FF in run r20.
* SRAM inputs: the clock offset leaves 22.9 ps of hold at FF and 72.8 ps of
  setup at SS (run r20), see `SRAM clock offset`_.
* Area: 54% at the floorplan leaves 46% of the L free for the tree, repair
  and hold buffers. Release 1.0's hold repair added 5,718 buffers, release
  1.1's 522, and release 1.2's 531, none of them on an SRAM input (run r20).
  The spares take 140.3 um2 of the 6,850 um2 goal.
