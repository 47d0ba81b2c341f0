========================================
Run r25: the four-bank derivative closed
========================================

Run r25 is the first closed layout of ``rhodolite_occ4``, built from commit d9e847c with ``make final handoff BLOCK=occ4 THREADS=8`` in the working build, and signed off with ``signoff run signoff/occ4.toml --record``. It gave SIGNOFF PASS with 29 checks, and every goal of the derivative's limits is met.

.. image:: r25_occ4.png
   :width: 400
   :alt: Routed four-bank block, banks 0 and 1 in the west arm, banks 2 and 3 along the south edge, line buffers by the notch

What changed on the way
=======================

The first routed layout (the flow's floorplan as derived in *Rhodolite-OCC floorplan notes*, section Four-bank derivative) passed every check of sign-off but the setup goal: +9.66 ps at SS against at least +10 ps.
Its worst ends were the reprojection's multiplier slices, which the placer had strung out from the empty north part of the west arm to the inner corner, and the setup repair at global route had given back 6.5 ps (16.4 to 9.9 ps) by resizing 2,562 cells for area, where the eight-bank block keeps 22 ps through the same step.
Leakage recovery then did nothing, because it held a 15 ps margin that the layout never reached, so every step was undone.
The equivalence proof of the placed netlist ended undecided with 7,004 reference registers unpaired.

We made these changes and ran the flow again:

* ``repair_timing -setup`` keeps 15 ps after the tree and at global route, for the derivative alone (``setup_repair_options``).
* The reprojection's registers are held to the west arm's north part up to y = 170 um. The depth input, configuration and AHB registers then moved back to the south pins.
* The SRAM clock offset is 80 ps, since at 70 ps the line buffers came only 31.1 ps ahead at FF against the window's 32 ps.
* Recovery holds the lower of its margin and the slack it starts from, so that it never gives up setup.
* The eye FIFO's head reads its last entry for the pointer values 6 and 7, which never occur. The undefined read had given the reference an unknown that spread through the register pairing, and the proof now passes in 11 s.

The eight-bank block's final DEF kept its released digest with every one of these changes.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - r25
     - goal
   * - setup slack, func SS
     - +9.66 ps
     - +15.37 ps
     - at least +10 ps
   * - hold slack, func FF
     - +12.05 ps
     - +12.16 ps
     - at least +10 ps
   * - cell area
     - 6,756.8 um2
     - 6,814.9 um2
     - at most 6,850 um2
   * - placed cells
     - 40,230
     - 40,678
     - at most 41,500
   * - power at TT
     - 32.6 mW
     - 33.3 mW
     - at most 44 mW
   * - cycles per 1,000 pixels
     - 4,369
     - 4,369
     - at most 6,000
   * - synthesized cells
     - 35,273
     - 34,785
     -
   * - wire length
     - 408,040 um
     - 513,541 um
     -

From the r25 report:

::

    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed      VDD 1.51 %, VSS 1.20 %
    PASS  drc          3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS occ4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Worst setup ends at SS, all in the reprojection, which is the eight-bank block's RTL:

::

    u_reproject.reciprocal_2[13]       -> u_reproject.u_second_multiply.high_slice[26]   +15.4 ps
    u_reproject.source_depth[11]       -> u_reproject.u_depth_multiply.high_slice[30]    +15.6 ps
    u_reproject.high_x_3[0]            -> u_reproject.u_first_multiply.high_slice[15]    +15.6 ps

The bank engines' merge into the 256-bit pending word, behind the 218 ps access and the registered per-lane selects, has +22.9 ps at SS (``u_bank_3.merge_depth[2]`` to ``u_bank_3.pending_word[129]``), measured by the project's timing session on the final DEF and SPEF.
Worst hold at FF is +12.2 ps, on ``u_bank_0.merge_depth[1]`` to ``u_bank_0.merge_depth[0]``.

Leakage recovery moved 4,297 cells to RVT from a worst setup of 18.5 ps and held 15.0 ps. The final mix is SLVT 16.4%, LVT 3.6% and RVT 80.0% of 40,678 cells.
The hold ECO added 13 cells.
The derivative's own checks passed, each rejecting its planted input: scan shift, a frame after random scan shift and a core reset alone after shift on the final netlist, the spares, the four-state check, the full-size frames (4,475,940 cycles a frame, 251.6 Hz), the rule runs and their nine mutants, the floorplan, port skew, abstract, timing targets, SRAM clock offset and Vt mix, the comparison with the eight-bank block (``BLOCK COMPARE PASS``, 178 pins, 4 supply strap sets) and its moved pin, the equivalence proof, and the round-length runs with their planted cases.

Not done or open
================

* DRC ran on sign-off's own draw of 89 windows, not on the whole L. A screen of further draws (``make drc-screen BLOCK=occ4``) was stopped after 20 seeds, when the layout copies that it kept had filled the disk; it now deletes them.
* Global routing ends with 308 edges over the 25%-derated capacity, against 124 on the first layout, most of them over the upper line buffer and the inner corner. None is over the real capacity, and the router left no violation.
* The reprojection's region rests on one run. A region east of the corner (-167.6 ps at placement) and one over the whole north part (-49.7 ps, 3,481 congested edges) were tried and undone.
* The cell area rose by 58 um2 with the setup margin and stays 35 um2 under the goal. About 900 hold cells, 40% of them on the configuration copies, against 568 at eight banks, were not reduced.
* Wire length is 35% above the eight-bank block's, from the 256x256 pin edges and the reprojection's region.
* This is not a release run: it ran in the working build, not from a clean checkout.
