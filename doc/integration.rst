==================
Integration notes
==================

Rhodolite-OCC is delivered as one hard macro, placed twice in the helmet SoC, once per eye.
Both copies come from the same views.
The figures below name the run in ``runs/`` that gave them.

Views
=====

``make handoff`` rebuilds every view from the repository and the installed tools.

.. list-table::
   :header-rows: 1

   * - view
     - file under ``build/handoff/``
   * - layout
     - ``rhodolite_occ.gds``
   * - abstract
     - ``rhodolite_occ.lef``
   * - timing, slow and fast corner
     - ``rhodolite_occ_ss.lib``, ``rhodolite_occ_ff.lib``
   * - netlist
     - ``rhodolite_occ.v``
   * - parasitics
     - ``rhodolite_occ.spef``
   * - constraints, by mode
     - ``rhodolite_occ_func.sdc``, ``rhodolite_occ_shift.sdc``
   * - Vt counts of the final netlist
     - ``vt_counts.txt``

The timing views are written one corner per session, from constraints without the port driving cells, so that the fast view does not carry the slow corner's clock-to-output.

Outline and pins
================

The block is an L of 202.5 x 202.5 um with a notch of 81.0 x 71.0 um in its north-east corner, which belongs to the display scaler.
Nothing of the block reaches into the notch, on any layer.
Pins sit on three edges, as *Rhodolite-OCC floorplan* tabulates: the depth stream, ``core_clk`` and ``core_rst_n`` on the west edge, the overlay stream, the AHB port, ``hclk``, ``hresetn``, ``irq`` and the scan ports on the south edge, and the alpha stream on the notch's inner vertical edge, facing the scaler.
Signals use M1 to M7 inside the block, and the pins are on M4 and M5.

Clocks and resets
=================

* ``core_clk`` runs at 1.125 GHz and ``hclk`` at 250 MHz. They are asynchronous, and both must run during either reset.
* ``core_rst_n`` may be asserted and released at any time; the block synchronizes both edges. It must stay low for at least 8 ``core_clk`` and 3 ``hclk`` cycles.
* ``hresetn`` is the AHB bus reset, released synchronously to ``hclk``. It must stay low for at least 3 ``hclk`` and 8 ``core_clk`` cycles.
* The mean clock arrival at the core registers is 269 ps at the slow corner and 179 ps at the fast corner, and at the fabric registers 175 ps and 109 ps (run r13). The SoC's clock tree should balance its own sinks near the block's pins against these.

Port budgets
============

Budgets are the external delays each way, against the mean clock arrival at the block's port registers.
Minimum external delays are 0.
The block takes its inputs from a BUFx4 driver and drives 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
   * - ``depth_*``
     - ``core_clk``
     - 310 ps
   * - ``overlay_*``
     - ``core_clk``
     - 445 ps
   * - ``alpha_*``
     - ``core_clk``
     - 310 ps
   * - ``ahb_*``, ``irq``, ``hresetn``
     - ``hclk``
     - 2.0 ns
   * - scan ports, ``shift`` mode
     - 100 MHz tester clock
     - 2.0 ns

Hold at the ports
-----------------

The port budgets place the SoC's registers at the block's mean clock arrival.
At the fast corner the block keeps 15.1 ps of hold on its worst input path and 51.1 ps on its worst output path, and 12.1 ps on its worst internal path (run r13).
The input margin holds while the SoC clocks the registers that drive the block's inputs no more than 15 ps before the mean arrival of 179 ps (``core_clk``) or 109 ps (``hclk``), with no delay of their own to the pins.
The output margin holds while the SoC clocks the registers that capture the block's outputs no more than 51 ps after it.
Hold inside a block can read 4 to 6 ps worse in the SoC's flat timing than in the block alone, which the 12.1 ps leave room for.

Power
=====

The block's supply pins are its M9 straps, vertical, 1.6 um wide, at a pitch of 10.8 um for each rail, with VDD and VSS interleaved.
The SoC connects each rail at points 43.2 um apart on every fourth M9 strap of that rail, that is, on a 43.2 x 43.2 um grid (21 points a rail).
Sign-off feeds the static IR-drop analysis at exactly these points (``[power] sources`` in ``signoff/occ.toml``), so the figure includes the block's own spreading on M9.
The 3% IR-drop budget of each rail covers the whole way from the SoC's bumps to the cells, and the drops add.
The block's own share, from the connection points down to its cells, is 2.15% on VDD and 1.68% on VSS (15.0 mV and 11.8 mV of 0.7 V, run r13).
That leaves 0.85% (6 mV) on VDD and 1.32% (9 mV) on VSS for the SoC's grid down to the connection points.
The SRAM macros are counted at 1.5 mW for each 256x128 and 0.9 mW for each 256x64.

Test
====

The block has 16 scan chains: chains 0 to 12 in the ``core_clk`` domain with 658 or 659 flops each, and chains 13 to 15 in the ``hclk`` domain with 528 or 529 flops each (run r13).
``scan_en`` shifts, and it is also the test enable of every clock gate.
``test_mode`` is held at 1 during test.
Both clocks shift at 100 MHz from the tester.
Both must be 0 in functional use.

Two instances
=============

The two copies are identical.
If the SoC mirrors one copy to face the other eye's scaler, the notch and the alpha pins mirror with it, and the views are used as they are with the placement's orientation.
