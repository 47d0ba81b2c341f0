==============================================================
Run r28: the 1.2 GHz speed grade's slack map and first layouts
==============================================================

Run r28 is the first build of ``rhodolite_occ_1200``: the current eight-bank RTL, unchanged, synthesized at 888 ps and placed and routed at 833 ps with scan flops, clock gates, 5% OCV and 27 ps of setup uncertainty, by ``make final BLOCK=occ_1200 THREADS=4`` in the working build: layout 1 with the flow of commit 5efd52f, layout 2 with the repair margin below, which is committed with this record. It ran beside the DRC draws of run r27, so its wall times mean little. No sign-off run was made on these layouts.

.. image:: r28_occ_1200.png
   :width: 300
   :alt: Routed speed-grade layout 2: the eight-bank floorplan with the band SRAMs in both arms and the line buffers by the notch

Synthesis
=========

The speed grade's netlist is the eight-bank block's byte for byte (34,944 cells, 10,161 registers), and for two reasons: the define ``OCC_CORE_MHZ=1200`` selects no RTL change, and synthesis read only ``constraints/occ_func.sdc``, whose ``core_clk`` falls back to 888 ps when no period is set, and never the speed grade's period file, so it worked to 888 ps. Only the layout stages and sign-off read the 833 ps period. Synthesis reads the period file since run r32.

Slack map of the first placement
================================

``flow/slack_map.tcl`` wrote the worst 200 core endpoints around the placement's setup repair (ideal clocks, placement parasitics), and ``scripts/slack_map.py`` grouped them by unit::

    worst 200 core endpoints before the repair: -110.8 ps; after it the worst is 29.5 ps
    unit                                      ends  worst before  worst after
    u_dilate                                    19        -110.8      >= 89.1
    u_reproject.u_second_multiply               46         -30.4         41.7
    u_reproject.u_first_multiply                43         -28.9      >= 32.1
    u_bank_N                                    52         -17.2      >= 82.0
    u_compare                                   16         -15.9      >= 29.5
    u_reproject.u_depth_multiply                17          -4.1         45.4
    u_retire                                     1          23.8         68.1
    u_depth_in                                   2          27.4      >= 72.5
    u_status                                     4          28.2      >= 74.7
    units among the worst 200 after the repair: u_reproject.u_first_multiply 53, u_reproject.u_second_multiply 50,
        u_reproject.u_depth_multiply 45, u_bank_N 22, u_compare 16, u_status 6, u_splat 5, u_depth_in 2, u_retire 1
    before: SRAM inputs worst 148.1 ps; SRAM read paths worst 3.9 ps
    after: SRAM inputs worst 156.1 ps; SRAM read paths worst 82.0 ps
    after: port inputs, worst: u_compare.ready_register 119.9, u_compare.pin_data[0] 121.6, u_compare.pin_data[3] 122.5, u_depth_in.ready_register 149.6
    after: port outputs, worst: depth_ready 127.0, overlay_ready 134.8, alpha_valid 163.4, alpha_data[3] 322.2

"``>=``" marks a unit none of whose first 200 ends is among the worst 200 after the repair. The dilation's column registers, which the plan did not name, start worst (-110.8 ps) but are repaired to beyond +89 ps; the shared multipliers of the reprojection stay the worst unit after the repair. Port paths before the tree are a ranking only, since their budgets count from the tree's mean arrival. Placement ends at +25.3 ps of setup and +19.6 ps of hold, well inside a bar of about -42 ps (5% of the period) before the tree, so no RTL cut was made.

Routed layouts
==============

.. list-table::
   :header-rows: 1

   * - figure
     - layout 1
     - layout 2
     - goal
   * - setup, func SS
     - -2.77 ps
     - +5.35 ps
     - +10 ps
   * - hold, func FF / SS
     - +12.20 / +26.04 ps
     - +12.06 / +27.96 ps
     - +10 ps at FF
   * - setup, shift SS
     - +668.8 ps
     - +655.0 ps
     -
   * - leakage recovery
     - held -2.9 ps
     - held 7.3 ps; Vt after: RVT 32,453, SLVT 7,210, LVT 1,182
     - SLVT at most 35%
   * - placed cells and cell area
     - not counted
     - 40,854 cells, 6,778.5 um2 (spares and ties included)
     - 45,000 and 7,250 um2
   * - router violations
     - 0
     - 0
     - 0
   * - SRAM pins ahead of the registers at SS
     - 58.1 to 68.0 ps
     - 65.9 ps and more
     - 49 to 85 ps
   * - SRAM gate enable setup at SS
     - 120.3 ps and more
     - 92.6 ps and more
     - positive

Layout 2 adds one change to layout 1, from its paths: layout 1 ended with some 20 core ends within 3 ps of its worst, the repair at global route having stopped at under 1% of the period, as on the four-bank block. Both setup repairs now keep the 15 ps margin that leakage recovery holds (``setup_repair_options``, ``flow/config.tcl``).

Port slacks of layout 2 (``scripts/port_slack.tcl``), setup at SS and hold at FF::

    PORT SLACK slow setup depth input: 107.8 ps     PORT SLACK fast hold depth input: 25.3 ps
    PORT SLACK slow setup depth output: 66.5 ps     PORT SLACK fast hold depth output: 95.8 ps
    PORT SLACK slow setup overlay input: 7.0 ps     PORT SLACK fast hold overlay input: 45.5 ps
    PORT SLACK slow setup overlay output: 47.2 ps   PORT SLACK fast hold overlay output: 105.7 ps
    PORT SLACK slow setup alpha input: 53.3 ps      PORT SLACK fast hold alpha input: 50.4 ps
    PORT SLACK slow setup alpha output: 159.0 ps    PORT SLACK fast hold alpha output: 62.1 ps
    PORT SLACK slow setup AHB input: 1307.5 ps      PORT SLACK fast hold AHB input: 23.1 ps
    PORT SLACK slow setup AHB output: 843.4 ps      PORT SLACK fast hold AHB output: 86.7 ps

Layout 1 had +89.4 ps on ``depth_ready`` at SS, the path from the reset synchronizer's last stage through its buffer tree to the output gate, and -2.2 ps on the overlay input, whose path carries an input buffer resized to a hold cell and a hold buffer.

The worst ends of layout 2 at SS are the overlay input's capture registers ``u_compare.pin_data[0]`` and ``[3]`` (+5.35 and +5.65 ps), then the coordinate and depth multipliers' ``low_slice`` and ``high_slice`` registers and two banks' ``pending_word`` from +7.35 ps up.

Bench on the speed grade's RTL
==============================

``make ci-signoff1200`` (``signoff run signoff/occ_1200.toml --only lock,design,bench,coverage,mutants``) passed: bench 15 of 15 items with 4,000 cycles per 1,000 pixels, a boundary stall of 40 cycles and a worst of 14,380; coverage; mutants, with the eight-bank block's four control survivors (96, 97, 102, 110), which the rule runs catch.

What is still open for the speed grade
======================================

* Setup at SS is 4.65 ps short of the goal, on the overlay input and the multipliers; the next steps are the overlay input's port buffering and, if the layout cannot reach the margin, a deeper multiplier pipeline under the define.
* No sign-off run, hand-off views, spare-cell derivation, reset tests, full-size frames, four-state check or rule runs on the speed grade's layout or netlist; no planted SRAM pin outside the 85 ps end; no DRC draws.
