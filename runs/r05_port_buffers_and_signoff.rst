r05: port buffers, and the first sign-off run on the routed design
==================================================================

We ran sign-off's timing, layout and logic groups on the routed design
(``signoff run signoff/occ.toml --only timing,layout,logic``), first at
commit 2c106a9, which differs from r04 only in the south pin pitch, then
again after the fix below. The layout
came through: placement, grid, macros, routing, power and IR drop passed. Of
the checks that follow the flow, two failed.

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 59 ports meet logic with no buffer or pad between:
            ahb_haddr[10], ahb_haddr[11], ahb_haddr[2], ahb_haddr[3], ahb_haddr[5] and 54 more
    FAIL  slack        33 of 36 items passed
            fail setup/func/SS: -1.3081 ns (at least 0), hresetn to u_bus_reset_sync.stage_1$_DFF_P_/D;
            1 of 20868 endpoints miss, by 1.308 ns in all

The placement now buffers every port once the chains are stitched (103
input and 62 output buffers). The second sign-off run passed the electrical
check. The slack check still fails on the hresetn crossing alone, which waits
for the RTL (see r01 and r02).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 2c106a9
     - ec18a6c
   * - setup slack, func, SS
     - -1,308.1 ps (hresetn only)
     - -1,318.2 ps (hresetn only)
   * - setup slack, shift, SS
     - 663.2 ps
     - 694.9 ps
   * - hold slack, worst corner
     - 8.1 ps (FF)
     - 7.5 ps (FF)
   * - clock skew, latency
     - 22.7 ps, 260.4 ps
     - 25.9 ps, 268.3 ps
   * - port skew
     - 8.4 ps
     - 7.3 ps
   * - router violations
     - 0
     - 0
   * - static IR drop, fed over every M9 pin shape
     - 1.73%
     - 1.57%
   * - power, leakage
     - 58.8 mW, 1.41 mW
     - 58.8 mW, 1.41 mW
   * - placed cells, cell area
     - 43,204, 6,891 um2
     - 43,210, 6,895 um2

Sign-off also fails ``structure`` and ``crossings``, which need entries in
the sign-off configuration: the two constant AHB outputs and seven unread
AHB address and size bits, and the synchronizer and qualified crossings of
``u_cdc_config``, ``u_cdc_status`` and ``u_regs``.

The slacks of the SRAM paths and the power of the SRAMs rest on a typical
view only, so they are estimates. The IR drop is fed over all M9 pin shapes,
not at the SoC's connection points, so it reads lower than the block will
see in the SoC. DRC, LVS, the bench and gate simulation were not run.
