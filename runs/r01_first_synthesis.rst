r01: first synthesis of the whole RTL
=====================================

The first synthesis with every unit in place gave the cell count and the
area from which the outline is derived. It ran at the real clock (888 ps)
with LVT, RVT and SLVT mixed, every register kept by name and polarity, and
every flop mapped to DFFHQN so that it has a scan twin.

::

    Note: [FLOW-040] 33514 cells, 9791 of them registers, area 17640.7; the clock
    of 888 ps is missed by 84 ps, by an estimate of the layout
    Note: [FLOW-046] the latest path runs from hresetn to
    u_cdc_status.status_counters[267]$_SDFF_PP0_/D

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, registers
     - 33,514, 9,791
   * - standard-cell area
     - 5,000 um2 (17,641 um2 with the SRAMs)
   * - with scan twins (SDFH for DFFHQN)
     - 5,971 um2
   * - cells by Vt
     - RVT 26,672, LVT 4,512, SLVT 3,498

The estimated miss is on a fabric path: hresetn arrives 2.0 ns into the
cycle and also enables the clock gate of the fabric's status copy, which
leaves it half a period. The RTL has since cleared that copy from a
registered hresetn. The core copy of hresetn still enters u_bus_reset_sync
straight from the port, whose 2.0 ns budget alone breaks the one-period
crossing bound. Synthesis leaves that one path out of its aim, because it
would otherwise relax the whole core clock, and the layout still times it.

We sized the outline from this run (see the floorplan notes): an L of
34,384 um2 of core in a 202.5 um square die.

Not checked here: any timing after placement, which r02 covers.
