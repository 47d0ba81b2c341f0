==================
Integration notes
==================

Rhodolite-OCC is delivered as one hard macro, placed twice in the helmet SoC, once per eye.
Both copies come from the same views.
Release 1.2 is commit 837a4db, and every view and figure below comes from its release build, run r20 (``runs/r20_release.rst``), unless a line names another run.
Release 1.2 keeps release 1.1's outline, pins, clocks, modes and function and adds 1,465 spare cells for metal-only fixes, which drive nothing. The clock tree was rebuilt with the spare flops as sinks, so the mean clock arrival, the port margins, the power, the scan chain membership and the Vt counts below changed with it. Release 1.1 is commit 2b0fc38, run r18.
Release 1.0 (commit 4e41682, run r15) has the same outline, pins, clocks, modes and function; release 1.1 gates the SRAM clocks, schedules the SRAM clock pins ahead of the registers, and orders the scan chains after the clock tree, and the mean clock arrival, the port margins, the power, the scan chain membership and the Vt counts below changed with it.

Release 1.3
===========

Release 1.3 is a metal-only change of release 1.2. No routed database is kept in the repository: ``make base-1.2`` rebuilds release 1.2's final layout from its commit (837a4db), and ``make release-1.3`` runs the change on it with the files of commit 569bb19 and writes the views to ``build/releases/1.3/build/eco/handoff/`` under the same names as the views below. Each DEF is checked against its released digest (``release/README.rst``).
Its cells, places, pins, outline, clocks, scan chains and wiring on M5 and above are release 1.2's, so the abstract, the pin table, the power grid and the clock arrivals below hold for both releases.
The masks that change are M1 to M4 with the vias V1 to V3.
Its register timing equals release 1.2's to 0.1 ps and its power is 35.29 mW. Its port slacks, in ``build/releases/1.3/build/eco/handoff/port_slack.txt``, moved by up to 7.6 ps, the worst being +51.1 ps of setup at SS on the depth output and +13.2 ps of hold at FF on the scan input, all within the budgets below.
Every port of a clock moved with the reference register of the port budgets, which changed in each mode and corner because the new wiring loads some clock leaves (1.35 ps of setup and 1.55 ps of hold at SS on the core ports). The larger moves on the depth and AHB ports come from the coupling of new wires to nets that the change did not touch (run r23).
The figures below are release 1.2's; release 1.3's come from its release build, run r22 of commit df2b31d (``runs/r22_release.rst``).

What the SoC's firmware sees change:

* ``RANGE_DROPS``, ``BAND_DROPS``, ``DEPTH_FRAMING`` and ``OVERLAY_FRAMING`` stop at 0xFFFFFFFF and hold there until a core reset. The other six counters wrap as before. *Rhodolite-OCC specification*, section Counters by block and release, gives the counters of every block and release.
* A framing counter held at 0xFFFFFFFF no longer changes, so further framing errors of that stream do not set ``IRQ_STATUS`` bit 3 again until a core reset. Firmware that needs to see framing errors after the maximum must read the counters or reset the core.
* ``ID`` reads 0x4F43_0001 in every block and release, so the SoC's own identity must say which one it carries. The same section of the specification says what software can tell apart.

Four-bank derivative
====================

``rhodolite_occ4`` is a second hard macro from the same RTL, with the band in four 256x256 SRAMs instead of eight 256x128 (*Rhodolite-OCC specification*, section *Four-bank derivative*).
It drops into the same slot as ``rhodolite_occ``: the outline and notch, the pin positions and layers, the M9 supply straps and the connection points below, the ports, the clocks and resets, the modes and the port budgets are the same.
Only the cell name in its views changes.
The figures in the rest of these notes are the eight-bank block's, and the derivative's come from its own release build.
Its release 1.1 (commit b8ca4d7, run r30) is a metal-only change on release 1.0 that stops the four error counters at all ones, as release 1.3 does for the eight-bank block. It keeps every base mask and M5 to M9, the pins, straps and abstract, and the cell name, and its timing views change only by the new wiring.

What the SoC sees change:

* ``depth_ready`` falls inside rows.
  The eight-bank block takes a pixel in every four-cycle round of a row, for any scene.
  The derivative spends six cycles on a pixel whose footprint crosses a 16-pixel word boundary, so it takes one pixel per ``4 + 2s`` cycles on average, where ``s`` is the share of such pixels.
  With every footprint crossing it takes two pixels in every twelve cycles.
  The handshake is unchanged: the ISP holds ``depth_valid`` and its data until ``depth_ready`` takes them.
* The frame rate depends on the scene.
  At 1.125 GHz a frame of 1024 x 1024 pixels takes ``1,048,576 (4 + 2s) + 14,400`` cycles, the last term being the boundary stall at ``BAND_BASE`` = 15 with ``BAND_SLOPE`` 1.0, so with that stall the derivative keeps 240 Hz while ``s`` stays at or below 0.228.
  Other configurations change the stall by about 1,024 cycles for each row that the next frame's first row waits for (*Rhodolite-OCC specification*, section Boundary stall).
  It runs at 244.5 Hz on the bench's workload (``s`` = 3/16) and falls to 178.4 Hz when every footprint crosses.
  An ISP that cannot be held that long inside a frame needs the eight-bank block.
* Whether the error counters stop at all ones depends on the release (*Rhodolite-OCC specification*, section Counters by block and release).

Nothing else changes at the boundary: the register map and its reset values, the alpha and overlay streams, the reset lengths, the scan chains' number and domains, and the supply connection points.
The IR-drop analysis counts each 256x256 macro at 3.0 mW, twice the 256x128's 1.5 mW, so the macros add the same 13.8 mW as in the eight-bank block.

1.2 GHz speed grade
===================

``rhodolite_occ_1200`` is the eight-bank block with ``core_clk`` at 1.2 GHz (833 ps), for a SoC whose sensor runs at 300 MHz (*Rhodolite-OCC specification*, section 1.2 GHz speed grade).
Release 1.0 of it was signed off in run r29. It is rebuilt from its commit 5871d01 (``make release-occ_1200``), which writes its views under ``build/releases/occ_1200/src/build/occ_1200/handoff/``, each named ``rhodolite_occ_1200``. Its release 1.0 lets all ten counters wrap, and its release 1.1, the metal-only change that stops the error counters, is not released yet.
What the SoC sees change:

* ``core_clk`` at 1.2 GHz; the fabric clock, the modes, the scan chains and the test clocks are unchanged.
* The port budgets outside the block stay in picoseconds (310 ps for depth and alpha, 445 ps for overlay, 2.0 ns for AHB), so the SoC's side of each core port keeps the same time as with ``rhodolite_occ``.
* The pipeline, the latencies and the handshakes are unchanged in cycles, so every delay in cycles is 6.25% shorter in time; a frame of 1024 x 1024 takes 3.507 ms with the boundary stall at ``BAND_BASE`` = 15 and ``BAND_SLOPE`` 1.0.
* Power at the workload grows to 37.1 mW at TT (run r29), and the IR-drop analysis takes the SRAMs at 1.6 and 0.96 mW.
* The Liberty views and the functional SDC carry the 833 ps clock; the port slacks inside the block are in the run record.
* The slot, pins, layers and supply connection points are the eight-bank block's; only the cell name changes.
* Whether the error counters stop at all ones depends on the release (*Rhodolite-OCC specification*, section Counters by block and release).

Views
=====

``make handoff`` rebuilds every view from the repository and the installed tools, and ``make signoff`` runs it.
In run r20 all of them were written by ``make signoff`` from a clean checkout of the release commit.

.. list-table::
   :header-rows: 1

   * - view
     - file under ``build/handoff/``
     - written from
   * - layout
     - ``rhodolite_occ.gds``
     - the final DEF, with the kit's cell layouts
   * - abstract
     - ``rhodolite_occ.lef``
     - the final database, clipped to the L (see below)
   * - timing, slow corner (SS, 0.63 V, 100 C)
     - ``rhodolite_occ_ss.lib``
     - the final database and SPEF, in a session with the SS libraries alone
   * - timing, fast corner (FF)
     - ``rhodolite_occ_ff.lib``
     - the same, in a session with the FF libraries alone
   * - netlist
     - ``rhodolite_occ.v``
     - the final database
   * - parasitics
     - ``rhodolite_occ.spef``
     - the final DEF, by OpenROAD's extractor with sign-off's rules
   * - constraints, by mode
     - ``rhodolite_occ_func.sdc``, ``rhodolite_occ_shift.sdc``
     - ``constraints/``, as read on the final layout
   * - Vt counts of the final netlist
     - ``vt_counts.txt``
     - the final DEF
   * - port slack by interface
     - ``port_slack.txt``
     - the final DEF and SPEF, one corner a session

The timing views are written one corner per session, so that the fast view does not carry the slow corner's clock-to-output.
They are written from the functional constraints with the port driving cells muted, because the SoC's own drivers stand at the inputs.
The handed-over SDC keeps the block's BUFx4 driver and 5 fF load.
The model leaves out path exceptions with ``-through`` or ``-to``, so it can be tighter than the block's own timing.

Outline and pins
================

The block is an L of 202.5 x 202.5 um with a notch of 81.0 x 71.0 um in its north-east corner, which belongs to the display scaler.
The L's corners are (0, 0), (0, 202.5), (121.5, 202.5), (121.5, 131.49), (202.5, 131.49) and (202.5, 0) um, as the final DEF's die area gives them.
Nothing of the block reaches into the notch, on any layer.

The abstract's ``SIZE`` is the bounding box, because the kit's technology LEF defines no overlap layer to draw the L with.
Its obstructions cover the L alone, on every layer, and leave the notch free.
A top whose placer blocks a macro's whole ``SIZE`` must free the notch for the scaler itself, for example by a placement region.
On M4 the abstract leaves a path from each alpha pin to the notch edge, 72 nm wider than the pin on each side for the wide-metal spacing to the obstruction.
The own check ``scripts/abstract_notch.py`` holds the abstract to this, and finds no other metal of the block in those paths in the GDS.

The pins, from ``scripts/pin_table.py`` on the final DEF (unchanged from run r15 to run r20), are grouped here by interface.
Signal pins are 24 nm wide and 84 nm deep, on M4 along the vertical edges and on M5 along the south edge.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position (um)
   * - ``core_clk``, ``core_rst_n``, ``depth_*`` (20 bits)
     - west
     - M4
     - y = 7.7 to 19.8
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - M5
     - x = 6.0 to 23.4
   * - ``hclk``, ``hresetn``, ``ahb_*`` (86 bits), ``irq``
     - south
     - M5
     - x = 25.9 to 72.4
   * - ``overlay_*`` (19 bits)
     - south
     - M5
     - x = 74.9 to 84.4
   * - ``alpha_*`` (12 bits)
     - notch, inner vertical edge, 72 nm inside it
     - M4
     - y = 139.5 to 145.8
   * - ``VDD``, ``VSS``
     - straps over the L
     - M9
     - see Power

Signals use M2 to M7 inside the block.
M8 and M9 carry only the power grid.

Clocks and resets
=================

* ``core_clk`` runs at 1.125 GHz and ``hclk`` at 250 MHz. They are asynchronous, and both must run during either reset.
* ``core_rst_n`` may be asserted and released at any time; the block synchronizes both edges. It must stay low for at least 8 ``core_clk`` and 3 ``hclk`` cycles.
* ``hresetn`` is the AHB bus reset, released synchronously to ``hclk``. It must stay low for at least 3 ``hclk`` and 8 ``core_clk`` cycles.

The mean clock arrival at the block's registers, which the port budgets count from, is:

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 294.8 ps
     - 227.6 ps
     - 192.3 ps
   * - ``hclk``
     - 168.4 ps
     - 124.3 ps
     - 101.2 ps

The SoC's clock tree should balance its own sinks near the block's pins against these.
Release 1.1's ``core_clk`` arrived at 291.9, 227.2 and 193.5 ps, and release 1.0's 25.6 ps earlier at SS (269.2 ps) and 13.5 ps earlier at FF (178.8 ps), because the tree builder makes the registers later to schedule the SRAM clock pins ahead of them.
The SRAM clock pins and the clock gates are not part of the mean, and nothing outside the block sees them.

Port budgets
============

Budgets are the external delays each way, against the mean clock arrival at the block's port registers.
Minimum external delays are 0.
The block takes its inputs from a BUFx4 driver and drives 5 fF.
The slack columns are the block's worst paths of each interface, setup at SS and hold at FF (``port_slack.txt``).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
     - setup at SS, in and out
     - hold at FF, in and out
   * - ``depth_*``
     - ``core_clk``
     - 310 ps
     - 150.7 ps, 55.0 ps
     - 20.5 ps, 89.4 ps
   * - ``overlay_*``
     - ``core_clk``
     - 445 ps
     - 88.5 ps, 133.5 ps
     - 21.1 ps, 110.4 ps
   * - ``alpha_*``
     - ``core_clk``
     - 310 ps
     - 76.5 ps, 234.2 ps
     - 21.4 ps, 63.9 ps
   * - ``ahb_*``, ``irq``, ``hresetn``
     - ``hclk``
     - 2.0 ns
     - 1,295.0 ps, 880.1 ps
     - 17.3 ps, 89.0 ps
   * - scan ports, ``func`` mode
     - ``core_clk`` and ``hclk``
     - 310 ps (core chains), 2.0 ns (fabric chains)
     - 136.4 ps, 109.7 ps
     - 12.5 ps, 62.6 ps
   * - ``core_rst_n``
     - ``core_clk``
     - 310 ps, and at most 888 ps from the pin to its synchronizer
     - 118.5 ps
     - not timed (asynchronous assertion)
   * - scan ports, ``shift`` mode
     - 100 MHz tester clock
     - 2.0 ns
     - inside the shift slack of 681.9 ps
     - inside the hold slack of 12.1 ps

Hold at the port registers
--------------------------

The port budgets place the SoC's registers at the block's mean clock arrival.
At FF the block keeps 17.3 ps of hold on its worst bus input (``ahb_*``), 20.5 ps on its worst input of the core clock (``depth_*``), 12.5 ps on the scan inputs in ``func`` mode, 63.9 ps on its worst functional output (``alpha_*``), and 12.1 ps on its worst internal path.
The input margin holds while the SoC clocks the registers that drive the block's inputs no more than 17 ps before the mean arrival of 192.3 ps (``core_clk``) or 101.2 ps (``hclk``), with no delay of their own to the pins.
A register clocked at release 1.0's mean of 178.8 ps would be 13.5 ps early, so the SoC must balance to the figures above, not to release 1.0's.
The output margin holds while the SoC clocks the registers that capture the block's outputs no more than 62 ps after it.
Hold inside a block can read 4 to 6 ps worse in the SoC's flat timing than in the block alone, which the 12.1 ps leave room for.

Power
=====

The block's supply pins are its M9 straps, vertical, 1.6 um wide, at a pitch of 10.8 um for each rail, with VDD and VSS interleaved.
The SoC connects each rail at points 43.2 um apart on every fourth M9 strap of that rail, that is, on a 43.2 x 43.2 um grid (21 points a rail).
Sign-off feeds the static IR-drop analysis at exactly these points (``[power] sources`` in ``signoff/occ.toml``), so the figure includes the block's own spreading on M9.
Sign-off holds the block's own drop, from these connection points to its cells, to the 3% limit: 1.76% on VDD and 1.48% on VSS (12.3 mV and 10.4 mV of 0.7 V), against 1.36% and 1.07% in release 1.1.
The SoC's drop down to the connection points adds to it.
The SRAM macros are counted at their Liberty's clock-pin energy and at 1.5 mW for each 256x128 and 0.9 mW for each 256x64 on top.
The SoC should budget 35.3 mW for each copy at the typical corner in sign-off's workload: 23.8 mW in the SRAMs, 4.0 mW in the clock tree, 4.4 mW in sequential cells, 3.2 mW in combinational cells, and 1.38 mW of it leakage (34.4 mW in release 1.1).
Release 1.0 drew 58.4 mW, 47.4 mW of it in the SRAMs, because every macro's clock pin toggled on every cycle.
The gated SRAM clocks toggle only in cycles that access their macro: 32% to 34% of the cycles for a band bank and 9% for a line buffer in the workload.

Test
====

The block has 16 scan chains, each in one clock domain and ending at its own ``scan_out`` pin.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
   * - ``scan_in[12:0]`` to ``scan_out[12:0]``
     - ``core_clk``
     - 658 or 659
   * - ``scan_in[15:13]`` to ``scan_out[15:13]``
     - ``hclk``
     - 528 or 529

Each flop passes its inverted output to the next, because the kit's scan flop has no other, so a chain with an odd number of flops inverts.
In run r20 chains 1, 3, 5, 7, 9, 11, 12, 14 and 15 invert (659 or 529 flops), and the others do not, as in release 1.1. The 95 spare flops are on no chain.
The chains are ordered after the clock tree, so which flop stands where on a chain differs from release 1.1; the test program must come from this release's netlist.
Every clock gate takes ``scan_en`` as its test enable, the SRAM clock gates included, so shift writes random words into the SRAMs.
After shift, and before functional use, the SoC must assert ``hresetn`` and ``core_rst_n`` together, both low for at least 8 ``core_clk`` and 3 ``hclk`` cycles, as at power-up.
The sweep after the core reset clears the SRAMs, and the bus reset returns the configuration registers, the committed configuration, the interrupt bits and the configuration handshake to their reset values, because shift fills them with test data as well.
A core reset alone leaves all of these as shifted, and the core then arms its first frame with a shifted configuration (*Rhodolite-OCC specification*, section *After scan shift*).

.. list-table::
   :header-rows: 1

   * - port
     - ``func`` mode
     - ``shift`` mode
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0 (unread inside the block)
     - 1
   * - ``core_rst_n``, ``hresetn``
     - free
     - 1
   * - ``core_clk``, ``hclk``
     - 1.125 GHz, 250 MHz
     - 100 MHz each, from the tester

The project's own scan check (``make scan``) shifted a marker through every chain of the final netlist in run r20, and ``make scan-frame`` shifted random data through every chain, which wrote into all ten SRAMs, then reset the block and checked a frame against the reference model.
On the same netlist ``make scan-core-reset`` shifted random data, applied ``core_rst_n`` alone and found 18 configuration registers, ``IRQ_STATUS`` and ``IRQ_ENABLE`` as shifted, ``irq`` high and the first frame armed with a shifted configuration (1000 rows, through a commit that the shift left held).
Both resets after that gave every register its reset value, the interrupts clear and the reset configuration in the core.
No ATPG was run, so fault coverage is not known.

Vt counts
=========

The final netlist, counted on the final DEF (``vt_counts.txt``):

.. list-table::
   :header-rows: 1

   * - flavour
     - cells
     - share
   * - SLVT
     - 5,804
     - 14.5%
   * - LVT
     - 1,896
     - 4.7%
   * - RVT
     - 32,233
     - 80.7%
   * - counted
     - 39,933
     - 

The count takes in every logic cell, clock buffers, tie cells and the 1,465 SLVT spares included; without the spares SLVT is 11.3%.
The 10 SRAM macros, 68,290 fill and decap cells and 6,307 tap cells are listed apart.
The specification allows SLVT up to 35% and asks for RVT at 30% or more.

What rests on the SRAMs' typical-only views
===========================================

The kit gives the SRAMs (``fakeram_256x128``, ``fakeram_256x64``) one typical Liberty view, an abstract LEF and no layout.
This affects the views as follows:

* Both timing views, and every slack above on a path that starts or ends at an SRAM, use the SRAMs' typical timing at SS and at FF. The slack figures on those paths are estimates.
* The SRAMs' power, and so the power and IR-drop figures, rest on the view's clock-pin energy of 1.345 pJ an edge and on the 1.5 mW and 0.9 mW per macro that the specification adds, not on a characterized figure. The saving of the gated SRAM clocks is that energy times the edges that no longer reach the macros.
* The GDS holds each SRAM as an empty cell of its master's name. The SoC's GDS merge must supply those layouts.
* Sign-off's LVS and DRC take the SRAMs as black boxes at their LEF pins.

Two instances
=============

The two copies are identical.
If the SoC mirrors one copy to face the other eye's scaler, the notch and the alpha pins mirror with it, and the views are used as they are with the placement's orientation.
