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
   * - window first held by the flow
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

Window of each block
~~~~~~~~~~~~~~~~~~~~

The window is a setting of each block (``sram_clock_window``), and we derive
its ends again from each block's released layout, as above: each macro's
worst slack is moved back by its own offset to the registers' mean, and the
bottom end at SS is taken from the hold at FF by that macro's own ratio of
its FF to its SS offset. The 5 ps reserve belongs to the macros' own checks,
so it is kept on the SRAM inputs. A gate's enable is a check of the clock
gate, timed from its own SS view and derated like every other cell, so the
top end that it sets keeps the 10 ps margin alone. The figures are the
flow's post-route timing of the layouts as rebuilt from their commits, which
equal the released DEFs (runs r20, r25 and r29).

.. list-table::
   :header-rows: 1

   * - pins at the registers' mean
     - ``rhodolite_occ`` 1.2, 888 ps
     - ``rhodolite_occ4`` 1.0, 888 ps
     - ``rhodolite_occ_1200`` 1.0, 833 ps
   * - worst SRAM input hold at FF
     - -17.4 ps (``u_bank_5``)
     - -8.0 ps (``u_bank_2``)
     - -21.3 ps (``u_bank_5``)
   * - bottom end: 15 ps of hold at FF
     - 48.7 ps
     - 33.8 ps
     - 53.5 ps
   * - worst SRAM input setup at SS
     - 135.4 ps (``u_bank_1``)
     - 158.9 ps (``u_dilate.u_line_0``)
     - 100.9 ps (``u_dilate.u_line_0``)
   * - top end: that less 15 ps
     - 120.4 ps
     - 143.9 ps
     - 85.9 ps
   * - worst gate enable setup at SS
     - 90.4 ps (``u_bank_6``)
     - 99.5 ps (``u_bank_0``)
     - 95.3 ps (``u_bank_6``)
   * - top end: that less 10 ps
     - 80.4 ps
     - 89.5 ps
     - 85.3 ps
   * - pins after the tree stage, most ahead at SS
     - 76.4 ps
     - 75.3 ps
     - 68.1 ps
   * - pins after routing, at SS and at FF
     - 61.1 to 72.5 ps, 38.2 to 48.2 ps
     - 66.3 to 74.1 ps, 43.3 to 51.1 ps
     - 55.1 to 66.7 ps, 35.4 to 45.5 ps
   * - window held by the flow at SS
     - 49 to 80 ps
     - 34 to 89 ps
     - 54 to 85 ps

The window is checked alike on every SRAM pin, so each end comes from the
worst macro of the block. We set each block's window to the ends of its own
layout, rounded inward, and drop the wider ones, because a pin inside a wider
window can leave a gate or an SRAM input under its margin while the stage
passes it:

* The eight-bank block's top end of 140 ps came from run r16, whose worst
  enable had 154.7 ps at the mean. In release 1.2's layout bank 6's enable
  keeps 21.8 ps at SS with its pin 68.6 ps ahead, so a pin past 80 ps would
  leave it under its margin and one past 90 ps would fail it. The window is
  therefore 49 to 80 ps. The released tree stands inside it at both stages,
  its highest pin (``u_bank_5``) 3.6 ps under the top after the tree stage.
* The four-bank block took the eight-bank window, 49 to 140 ps. Its own
  layout allows 34 ps at the bottom, because its banks keep more hold, and
  89 ps at the top, set by bank 0's enable. Its window becomes 34 to 89 ps,
  with its highest pin 13.7 ps under the top after the tree stage and
  14.9 ps after routing. The floor at FF (below) stays the stricter bottom
  end for it.
* The speed grade's bottom end rises from 49 to 54 ps, because bank 5's
  inputs have 3.9 ps less hold at the mean than the eight-bank block's worst.
  Its top end stays at 85 ps, set by bank 6's enable, with the SRAM inputs
  at 85.9 ps. Its pins stand inside, the lowest (``u_bank_6``) 1.1 ps above
  the bottom end after routing and 2.1 ps after the tree stage.

One window for every pin has a cost. Bank 6 of the speed grade needs only
about 32 ps for its own inputs, yet a tree that puts it under 54 ps stops
the stage. Such a stop means that the tree has changed, and the latency
request or the window must then be derived again on the new layout. The
floor at FF stays at 32 ps for every block. The speed grade's bank 5 needs
36.3 ps there but stands at 42.8 ps, and the SS end covers it, while banks 1,
6 and 7 stand at 35.4 to 35.8 ps and need only 21 to 24 ps, so a higher
floor would stop the released tree. The speed grade's read path, which
keeps +0.4 ps with the pins at the mean (``u_bank_0``), needs 10 ps of
offset and sets no end.

Released layouts are rebuilt from their own commits with the windows of
those commits. The windows above hold the timing checks of metal-only
changes, which for the derivatives' release 1.1 run on the 1.0 layouts in
the table, and any later fix of the eight-bank block on release 1.2's
layout. On those layouts the ends are exact, because no cell can change. On
a new layout they are where the tree starts: leakage recovery spends the
slack that the tree leaves, down to its margin, so each released layout's
ends are derived again from its own figures.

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

Four-bank derivative
--------------------

The four-bank block (``rhodolite_occ4``, ``make ... BLOCK=occ4``) is built
from the same RTL and flow into the same slot: outline, notch, pins, supply
straps and their connection points are the eight-bank block's, and only the
cell name and the macros differ. Its band uses four ``fakeram7_256x256``
macros (33.25 x 84.0 um, 2,793 um2 each) in place of eight 256x128. With the
two line buffers the macros take 12,576 um2, against 12,640 um2, so the
outline and the 54% utilization stand. ``flow/config.tcl`` holds the few
settings that differ, and ``flow/floorplan.tcl`` places the macros of either
block by name and size as it finds them in the netlist.

Pin edge and channel
~~~~~~~~~~~~~~~~~~~~

The 256x256 has its 523 signal pins on M4 along one 84 um edge, at a
0.144 um pitch (every third M4 track), twice as dense as the 256x128.
``rd_out[i]`` lies at y = 0.048 + 0.144 i and ``wd_in[i]`` 39.696 um above
it, so every bit's read, merge and write-back spans about 40 um of the pin
edge. The merge register sits at the read pin, so each bit has one run of
about 40 um from its pending-word register to ``wd_in[i]``, and a line across
the edge just above the last read pin (y 37 to 39.7) cuts all 256 of them.
The request bus of the engine (address, next address, lanes, pattern and
depth, about 40 nets) runs the edge's full height as well.

The runs go north and south on the vertical layers beside the macro. M1 is
taken by the cells, M7 by the tree and the long runs to the crossbar, so we
size the channel on M3 and M5:

.. list-table::
   :header-rows: 1

   * - layer
     - pitch (um)
     - tracks per um
     - taken by the supply
     - left per um
   * - M3
     - 0.036
     - 27.8
     - about 10 of 150 tracks under each M5 strap pair, by the M2 to M5 via stacks
     - 25.9
   * - M5
     - 0.048
     - 20.8
     - 7 of 112.5 tracks per 5.4 um (the pair of 0.12 um straps with spacing)
     - 19.5
   * - both
     -
     -
     -
     - 45.4

A channel holds two pin edges, so about 2 x (256 + 40) = 592 long runs.

.. list-table::
   :header-rows: 1

   * - channel
     - free vertical tracks
     - long runs
     - share of the tracks
   * - eight-bank, 20.0 um
     - 908
     - 2 x (128 + 40) = 336
     - 37%
   * - four-bank at 20.0 um
     - 908
     - 592
     - 65%
   * - four-bank, 23.5 um
     - 1,067
     - 592
     - 55%

We leave at least 45% of the vertical tracks to the cells' own pins and
local nets, which gives the 23.5 um channel. A facing pair is then
2 x 33.25 + 23.5 = 90.0 um wide and 84 um tall. Its rows (19.2 um after the
two 2.16 um keep-outs, 1,611 um2) hold two 16-lane engines, which we expect
near 800 um2 of cells from the eight-bank engines of 8 lanes. A wider
channel would not fit the south arm east of the south pins, since the south
pins end at x 86.1 um and the pair must stand clear of them.

Macros
~~~~~~

As in the eight-bank block, the even bank of a pair is mirrored (MY) and the
odd one upright (R0), so both pin edges face the channel, and every macro
sits flush with the core edge it stands on.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower-left corner (um)
     - place
   * - ``u_bank_0``, ``u_bank_1``
     - MY, R0
     - (1.08, 24.82), (57.83, 24.82)
     - west arm, above the depth pins (row groups 0 and 1)
   * - ``u_bank_2``, ``u_bank_3``
     - MY, R0
     - (111.42, 1.10), (168.17, 1.10)
     - south edge, east end (row groups 2 and 3)
   * - ``u_dilate.u_line_0``, ``u_line_1``
     - MY, MY
     - (63.70, 159.46), (63.70, 110.98)
     - west arm's north part, pins east toward the strip

The line buffers stand where they stand in the eight-bank block, in one
column 40 um west of the notch edge, so the strip along the notch edge keeps
its 40 um. The west pair stands under them, one 2.16 um keep-out below the
lower line buffer. Neither of the facing edges carries pins, so the pair
then stands nearly where the eight-bank lower pair stands and leaves 23.7 um
between it and the core's south edge for the depth pins, the depth input and the
reprojection. A 6.48 um gap, as between the eight-bank pairs, would push the
pair down to y 20.5 um and leave only 17 um of rows there. With the two
macros abutted (pair at y 26.98 um), the bank's obstruction came within the
wide-metal spacing of the line buffer's lowest pin (``rd_out[0]``, 48 nm
above its lower edge), and the router left that one M4 spacing violation in
every run, so the keep-out stays between them.
The south pair ends flush with the east core edge and spans x 111.4 to
201.4 um, 25 um east of the last south pin.

Units and stages
~~~~~~~~~~~~~~~~

The plan keeps the units where the eight-bank plan has them. Placement
keeps four groups in place with regions, and the last sections below say
where it put the others:

* The dilation and compare units are held to the strip along the notch edge
  (x 80.4 to 120.4 um, from 20 um below the notch edge to the top), between
  the line buffer pins and the alpha pins, as in the eight-bank block. The
  retire unit sits below it at the inner corner, where the read data returns.
* The splat, the crossbar root and the eye-pixel FIFO sit at the inner
  corner of the L (121.5, 131.5 um). Placement holds the FIFO's and the
  splat's registers to a 50 x 25 um region centred under the strip's east
  end (x 95.4 to 145.4 um, y 86.5 to 111.5 um).
* The depth input sits by the depth pins, under the west pair and in its
  channel. Placement holds the depth input's 20 port registers within 20 um
  of the west edge, along the depth pins.
* The reprojection is held to the west arm's north part, west of the line
  buffers (below).
* The AHB registers, the crossings, the status unit and the overlay input
  sit by the south pins, west of x 86 um.

The crossbar keeps four request stages on every path (root, two along the
arm, one at the bank), so every bank sees its own slot. The runs from the
root are shorter than in the eight-bank block, so the stages are spaced less
than there:

.. list-table::
   :header-rows: 1

   * - from the inner corner to
     - Manhattan run
     - per stage (three hops)
   * - west channel centre (46.1, 66.8)
     - 140 um
     - 47 um
   * - south channel centre (156.4, 43.1)
     - 123 um
     - 41 um
   * - eight-bank, farthest channel (pair 0)
     - 156 um
     - 52 um

The retire reads return 256 bits from each bank to one register at the root,
over the same runs, with a whole cycle for the run.

Spares and clocks
~~~~~~~~~~~~~~~~~

The spare set is placed again by the same rules on this floorplan. The rows
cover about the same area as in the eight-bank block, so the distance rule
(18.5 um) and the cluster kinds stay, and the count follows from the rows:
36 clusters by density and 49 that close gaps, 85 in all with 1,375 cells
(131.7 um2), every row point within 18.4 um of a centre. The status group
stands at the centroid of the 370 status counter flops, at (69.7, 11.1) um
by the south pins.

The SRAM clocks keep release 1.1's early offset, first with the eight-bank
block's window, because the 256x256's access, setup and hold tables are
those of the 256x128. The tree builder is asked for 80 ps at each pin, against 70 ps in
the eight-bank block. Asked for 70 ps on the present placement, it put the
line buffers' pins only 52.8 and 57.0 ps ahead of the registers' mean at SS
and 31.1 ps at FF, and the clock-tree stage stopped. After the tree the pins
now stand 68.5 to 75.3 ps ahead at SS and 44.6 to 51.4 ps at FF, inside the
window of 34 to 89 ps and at least 32 ps that this layout gives (section
*Window of each block* above), and the clock-tree stage and every post-route
timing session check it.

Placement and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the first synthesis of the four-bank RTL (35,279 cells) this floorplan
placed at 54.7% with setup met (+25.7 ps at SS on the placement estimate,
+16.7 ps on global routing after the tree). The worst ends are the
reprojection's multipliers and the depth input's band step, as in the
eight-bank block; no path of the new bank engine, crossbar, splat or retire
is near the limit. Global routing leaves no edge over its capacity, and 85
edges over the 25% derated capacity (two in the eight-bank block), in two
places:

* the strip's south-east corner at the inner corner of the L, where the
  dilation and compare logic meets the retire, crossbar root and splat, and
* the pin edge of ``u_bank_1``, whose engine spreads partly into the column
  east of the west pair because the depth input and the south-edge units
  fill part of the west channel.

The placer put the reprojection, the eye-pixel FIFO and the splat into the
free rows of the west arm's north part, not by the depth pins and the inner
corner. Their paths keep their slack, so we leave them.

Holding each engine's registers to its channel with a region, as the strip
holds the dilation and compare registers, was tried once and undone. The
regions scattered the units that are not held (the register block and the
depth input went to the north-west, the retire to the south-west), so that
global routing ran 10,733 edges over the derated capacity and setup fell to
-392 ps on global routing. The layout therefore goes on with the plan's
floorplan as it stands.

The first routed layout missed hold at FF by 0.7 ps (sign-off) on
``depth_data[6]``, and two pins of the ``depth_data[9]`` input broke the
320 ps slew limit (327 ps). Both came from one cause: the placer had pulled
the depth input's 20 port registers 95 um north of their pins, up the west
edge toward the reprojection, and the hold repair padded the long inputs
with the weakest hold cells. The flow now holds those registers
(``u_depth_in.input_*`` and ``ready_register``) to a region 20 um deep
along the west edge, spanning the depth pins' stretch, as the architecture
asks for a register at every streaming port's pins.

The keep-out under the line buffer (above) moved the west pair 2.16 um
down, and the layout then routed without a violation. Its worst end after
routing was the eye-pixel FIFO's read pointer into the splat's footprint
size (+8.5 ps at SS in sign-off), 23 cells deep, with the FIFO in the west
arm's north part and the splat 35 ps earlier on the tree. Holding both to
the inner corner, as the plan places them, gave the layout below. The
placer then moved the register block and the configuration shadows into
the west arm's north part, away from the south pins, where the 2 ns AHB
budget leaves them 838 ps of setup.

.. list-table::
   :header-rows: 1

   * - figure (sign-off extraction)
     - plan's floorplan
     - with the depth port region and the keep-out
     - with the inner-corner region
   * - setup at SS, worst end
     - +15.2 ps (reprojection)
     - +8.5 ps (FIFO into the splat)
     - +9.7 ps (reprojection)
   * - hold at FF
     - -0.7 ps (``depth_data[6]``)
     - +12.1 ps
     - +12.0 ps
   * - slew
     - 327 ps at ``u_depth_in.input_depth[9]`` (limit 320 ps)
     - within limits
     - within limits
   * - global-route edges over the derated capacity (over the capacity)
     - 85 (0)
     - 95 (0)
     - 130 (0)
   * - router violations
     - 1 (M4 spacing at the abutted macros)
     - 0
     - 0

The last column missed the +10 ps goal by 0.3 ps in the reprojection's
multiplier, whose RTL is the eight-bank block's. The next section closes it.

Closing setup
~~~~~~~~~~~~~

The worst end of that layout, ``u_reproject.u_second_multiply.product[29]``
into ``low_slice[32]``, joins two registers 3 um apart. Its 41 ps of clock
skew between the multiplier's two gated branches is the eight-bank block's
(43 ps on the same path there), and its data path was 10 ps longer. Most of
the loss came from setup repair at global route. From 19.4 ps, the repair's
last step, which sizes all cells together for slack and area, resized 2,562
cells (1,887 of them to a slower Vt) and stopped at 9.9 ps, near the 1% of
the period that the repair aims at on global routes. The eight-bank block
kept 22.2 ps through the same step. Leakage recovery then found the worst
end under its 15 ps margin and undid every step.

The reprojection itself was strung out between the logic that feeds it and
the FIFO that takes its output. With the banks gone from the west arm's
north part, its 60 x 90 um of rows west of the line buffers filled with the
depth input, the configuration registers and the AHB registers, which the
368-bit configuration copies tie together, and the reprojection's pipeline
ran from there over the line buffers and ``u_bank_1`` to the FIFO. On the
netlist with the FIFO's defined read one multiplier even went east of the
inner corner (x 150 to 175 um), and global routing ran 362 edges over the
derated capacity, most of them over the line buffers and ``u_bank_1``,
where signals cross the macros on M5 to M7 alone.

We made four changes, the first three for the derivative alone:

* Setup repair after the tree and at global route keeps the 15 ps that
  leakage recovery holds (``setup_repair_options``). With the margin at
  global route alone, 12.8 ps was left after routing.
* Placement holds the reprojection's registers, all but its eye-pixel
  outputs, to the north part from the west pair's keep-out up to y 170 um
  (``reprojection_box``). Its logic settles beside them, and the depth
  input, the configuration and the AHB registers went back to the south
  pins and the west channel, where the plan places them.
* The SRAM clock pins are asked for 80 ps (above).
* Leakage recovery holds the lower of its margin and the worst slack that it
  starts from, so it never gives setup away. The eight-bank block starts at
  24.3 ps and keeps its 15 ps, and its DEF is unchanged.

Two other regions were tried and undone. Held east of the inner corner,
where the eight-bank placement has it, the reprojection's row and pixel
terms missed by 167.6 ps at placement, because their inputs stay with the
depth input and the configuration. Held to the whole north part, placement
missed by 49.7 ps and global routing ran 3,481 edges over the derated
capacity.

.. list-table::
   :header-rows: 1

   * - figure (sign-off extraction)
     - inner-corner region
     - with the repair margins
     - with the reprojection region
   * - setup at SS, worst end
     - +9.7 ps
     - +15.7 ps
     - +15.4 ps
   * - hold at FF
     - +12.0 ps
     - +12.3 ps
     - +12.2 ps
   * - global-route edges over the derated capacity (over the capacity)
     - 124 (0)
     - 362 (0)
     - 308 (0)
   * - router violations
     - 0
     - 0
     - 0
   * - cell area
     - 6,756.8 um2
     - 6,828.6 um2
     - 6,814.9 um2
   * - placed cells
     - 40,230
     - 40,739
     - 40,678

Cell area
~~~~~~~~~

The cell area (cells without fill, decap and taps) against the eight-bank
block's:

.. list-table::
   :header-rows: 1

   * - cells
     - eight-bank (um2)
     - four-bank (um2)
   * - unnamed logic and cones rebuilt by repair
     - 2,455.2
     - 2,483.2
   * - other registers and clock gates
     - 2,455.8
     - 2,456.6
   * - bank engine registers and gates
     - 970.9
     - 888.5
   * - crossbar registers and gates
     - 320.5
     - 263.7
   * - eye-pixel FIFO
     - 0.0
     - 152.5
   * - repair and port buffers
     - 163.5
     - 226.0
   * - clock tree
     - 168.5
     - 158.7
   * - spares
     - 140.3
     - 131.7
   * - hold cells and buffers
     - 34.1
     - 54.0
   * - total
     - 6,708.9
     - 6,814.9

The FIFO's 402 entry registers and its read are the largest addition, and
the four 16-lane engines and the smaller crossbar give back 139 um2.
Against the layout before these changes, the repair margins added 54 um2 of
buffers. About 40% of the hold cells sit on the configuration copies
into ``u_depth_in.next_config`` and ``frame_matrix``, which are plain
register-to-register copies. The area stays 35 um2 under the
specification's 6,850 um2.


1.2 GHz speed grade
-------------------

The speed grade (``rhodolite_occ_1200``, ``make ... BLOCK=occ_1200``) is the
eight-bank block with ``core_clk`` at 833 ps, in the same slot. Its
floorplan, macros, pins, power grid, clock tree settings and the units'
regions are the eight-bank block's. ``flow/config.tcl`` sets the few
settings that differ in one place: the cell name, the period, the SRAM
clock window, the slack map, the repair margin and the setup ECO of the
recovery stage. The figures below come from run r29, on the layout that it
built (``make final BLOCK=occ_1200``, 8 threads).

Regions at 833 ps
~~~~~~~~~~~~~~~~~

The regions stay as they are, since neither the paths nor the router ask
for a change:

* placement ends at +25.3 ps of setup with ideal clocks (+19.6 ps of hold),
  against a bar of about -42 ps (5% of the period) before the tree;
* the worst ends after the placement's repair are the three shared
  multipliers of the reprojection, the banks and the compare (run r28's
  slack map), with their worst at +29.5 ps;
* global routing reports one gcell, 0.57 um square at (37.1, 107.2) um,
  with 8 horizontal wires for 7 tracks, and detailed routing ends with no
  violation;
* the routed layout's worst ends are the multipliers' slices and the
  overlay input's capture registers, as at placement.

Setup at the last stages
~~~~~~~~~~~~~~~~~~~~~~~~

Both setup repairs keep the 15 ps margin of leakage recovery. Detailed
routing still left +7.3 ps at SS, and the hold ECO took 2 ps more. The worst
ends then carried RVT and LVT cells: the overlay input's buffer, which
the hold repair at global route had turned into a hold cell, its hold
buffer, full adders of the multipliers and their launching flops. The
recovery stage therefore first gives the cells on the paths of ends under
its margin their SLVT twins, which have the same footprint, so no wire
moves (``setup_eco_swap``). Six cells took the routed layout from +7.3 ps
to +27.7 ps. Recovery then moved 4,110 cells to RVT while it held 15 ps,
and the hold ECO added 10 cells; sign-off reads +16.0 ps of setup at SS and
+12.2 ps of hold at FF.

SRAM clock window
~~~~~~~~~~~~~~~~~

The speed grade's window is 54 to 85 ps at SS, with at least 32 ps at FF,
derived from run r29's layout with the other blocks' (section *Window of
each block* above). It was first set from release 1.2's figures, with the
bottom end at the eight-bank block's 49 ps and the top end cut by the 55 ps
of the shorter period. Bank 5's SRAM inputs need 54 ps at SS, so the
bottom end rises, and bank 6's gate enable and the line buffer's inputs
both allow 85 ps, so the top end stays.

The SRAM input setup at SS, 72.8 ps in release 1.2, stands at 37.2 ps and
more, and the read paths keep at least 66.0 ps. ``make
sram-clock-window-case`` plants pins beyond the top end (the tree builder
asked for 145 ps puts them 135 to 143 ps ahead at SS), and the clock-tree
stage stops.
