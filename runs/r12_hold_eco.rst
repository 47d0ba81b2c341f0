r12: post-route timing as sign-off reads it, and the hold ECO
=============================================================

Run r11 left 3.1 ps of hold at FF, on ``scan_in[10]`` into the first flop of
its chain, and 9.0 ps register to register. The flow's own figure for the
same layout read 8.2 ps on that path, so its hold repair (10 ps margin) had
nothing to do there.

Cause
-----

Two things made the flow's post-route view differ from sign-off's on the r11
layout:

* The place-and-route tool's own extraction. On the same layout it read
  setup 8.6 ps worse and hold 1.6 ps better than the SPEF that sign-off
  extracts. OpenROAD's extractor, run on the DEF with the platform's rules
  and cut resistances, wrote a SPEF equal to sign-off's byte for byte except
  the date.
* The order of loading. The port delays are set against the mean clock
  arrival of the port registers, which the constraints measure when they are
  read. The flow read them before any parasitics, and with both corners
  loaded, so the reference register, and with it the port paths' hold, came
  out differently from sign-off's session of one corner.

.. list-table::
   :header-rows: 1

   * - r11 layout, worst slack in ps
     - SS setup
     - FF hold, ``scan_in[10]`` path
     - FF hold, register to register
   * - flow as it was (own extraction, two corners, constraints first)
     - 10.12
     - 8.20
     - 9.95
   * - one corner a session, own extraction, parasitics first
     - 6.97
     - 3.94
     - 9.95
   * - one corner a session, sign-off's extraction, parasitics first
     - 15.56
     - 2.30
     - 9.03
   * - sign-off (r11)
     - 15.5
     - 3.1
     - 9.0

Fix
---

* ``flow/extract.tcl`` extracts every routed layout from its DEF as sign-off
  does. Recovery, the new hold stage, the timing reports and the hand-off
  views read that SPEF ahead of the constraints, one corner a session.
* Recovery judges setup at SS on that view. Its margin went from 10 to
  15 ps, so that the hold cells and the SoC's flat timing have room.
* ``make hold`` (``flow/hold.tcl``) sits between recovery and the final
  views. At FF alone it repairs hold to 12 ps, 2 ps over the block's 10 ps
  target, with RVT buffers only and without moving placed cells, legalizes
  the new cells around the locked ones, strips the wires of every net on a
  new or resized cell, and routes them again. It times both modes at both
  corners before and after, and ``scripts/timing_target.sh`` holds the
  after-figures to 10 ps among the project's own checks.

The repair at first padded every end that met 12 ps narrowly as well, which
added 1,662 buffers for 96 ends under the margin. Limited to the ends that
miss it, the repair added 97.

Result
------

Flow on commit dae2231, then ``signoff run --only slack,electrical,clocks``
on the same layout (both passed)::

    before TIMING func fast: setup 221.46 ps, hold 3.73 ps
    before TIMING func slow: setup 15.08 ps, hold 23.32 ps
    HOLD added 97 cells, 7.07 um2; 3 cells resized; 200 nets routed again
    after  TIMING func fast: setup 221.45 ps, hold 12.06 ps
    after  TIMING func slow: setup 15.07 ps, hold 27.95 ps
    after  TIMING shift fast: setup 791.66 ps, hold 12.06 ps
    after  PORTS func fast: input hold 15.14 ps, output hold 51.10 ps

The worst hold ends at FF, flow against sign-off, after the stage:

.. list-table::
   :header-rows: 1

   * - end
     - flow
     - sign-off
   * - ``u_depth_in.buffer[1][32]`` SI
     - 12.06
     - 12.1
   * - ``u_retire.g_slot[0].data[181]`` SI
     - 12.09
     - 12.1
   * - ``u_splat.size_y_band[3]`` SI
     - 12.11
     - 12.1
   * - ``u_bank_4.pending_address[2]`` SI
     - 12.14
     - 12.2

Sign-off's figures on this layout: setup +15.4 ps at SS, hold +12.1 ps at
FF, +19.6 ps at TT and +27.9 ps at SS, the same in the shift mode for hold.
The Vt mix after recovery and the ECO is SLVT 10.1%, RVT 86.7% of 44,553
counted cells. The full sign-off of this flow is run r13.
