=========================================================
Run r31: the compact block's first floorplan and placement
=========================================================

Run r31 adds ``BLOCK=occ_compact``: the eight-bank block at 888 ps, from the
main-line RTL with the saturating counters, in a 190.08 um slot with the
notch at the same shares (``flow/config.tcl``, section Compact outline,
``signoff/occ_compact.toml`` with the locked limits). It reaches placement
only; no clock tree, route or sign-off beyond ``--early`` was run.

Outline and macros
==================

The die is 190.08 um square, the L core 30,263.9 um2 and the notch corner
(114.048, 123.660), so the notch keeps 0.400 of the width and 0.349 of the
height. The first synthesis fills 62.2% of the L core at the floorplan, and
the placed design 64.0%, inside this block's band of 55% to 72%.

.. list-table:: Macros
   :header-rows: 1

   * - macros
     - orientation
     - lower-left corners (um)
   * - ``u_bank_0``, ``u_bank_1``
     - MY, R0
     - (1.08, 14.544), (37.80, 14.544)
   * - ``u_bank_2``, ``u_bank_3``
     - MY, R0
     - (1.08, 105.024), (37.80, 105.024)
   * - ``u_bank_4``, ``u_bank_5``
     - MY, R0
     - (75.64, 1.104), (112.36, 1.104)
   * - ``u_bank_6``, ``u_bank_7``
     - MY, R0
     - (135.56, 1.104), (172.28, 1.104)
   * - ``u_line_0``, ``u_line_1``
     - MY, MY
     - (56.68, 147.024), (56.68, 98.544)

The 22 west pins take y 1.596 to 13.692 on M4, the 142 south pins x 1.308 to
72.972 on M5 at 0.48 um (bank 4's keep-out starts at 73.48), and the alpha
pins x 113.934, y 131.676 to 138.012 on M4. The feed points of every fourth
M9 strap fall at the eight-bank block's positions, 21 on each rail.

Placement
=========

.. list-table::
   :header-rows: 1

   * - try
     - change
     - worst setup
     - TNS
   * - 1
     - line buffers one pair gap (6.48 um) east of the west pairs
     - -92.1 ps
     - -850.8 ps
   * - 2
     - line buffers one keep-out (2.16 um) from them
     - -14.7 ps
     - -29.4 ps
   * - 3
     - as 2, with the retire held under the strip
     - -76.6 ps
     - -1,094.9 ps

In try 1 the 2.16 um column of rows left behind the line buffers drew 1,083
cells of the strip's logic, and the dilation queue's read select ran across
the macros. Try 2 is kept: its two failing ends are the dilation queue's
``entry[106]``, whose input muxes follow the retire into the west pairs'
channel, and the next end is a reprojection multiplier at +29.1 ps. The
reprojection fills 1,302 of its 2,687 um2 box. The units with pins in the
south-west, about 1,970 um2, spill into the south pairs' channels, and the
retire, crossbar and splat settle in the west channel rather than at the
inner corner. ``make check-floorplan BLOCK=occ_compact`` passes, and
``make check-floorplan-utilization-case`` rejects a copy filled to 73.0%;
``signoff run --early`` passes its five checks.

Open
====

Setup at placement, the clock tree, routing and global-route congestion,
spares for this floorplan, the specification's and floorplan notes'
sections, and every sign-off figure.
