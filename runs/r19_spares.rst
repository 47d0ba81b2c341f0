r19: spare cells, and the early SRAM branch tried (r19b)
========================================================

Run r19 is the first layout with the spare-cell set, built by ``make final
handoff THREADS=8`` at commit 55b52c2 with the settings that release 1.2
keeps, and signed off by ``signoff run signoff/occ.toml --record`` on the
same build (16 min 49 s), which wrote ``runs/signoff.csv``. Run r19b took
the same placement through the clock-tree stage with
``sram_clock_scheme branch``, in a scratch copy of the tree.

Spares
------

The placement stage put 36 general clusters by density and 55 more to close
the gaps, then the four-row status group at the counters::

    SPARES status group at 26.89 22.68, 370 counter flops centred at 31.05 22.79
    SPARES 91 general clusters (36 by density), 1465 cells, 140.3 um2, every row point within 18.4 um of a centre
    SPARES 168.5 um of every fourth row left out as too narrow for a cluster

``make check-spares`` on the final layout::

    SPARES 1465 cells, 91 general clusters, 4 status rows, 0 used, every row point within 18.4 um
    SPARE CHECK PASS

and ``make check-spares-case`` rejects a copy with a spare moved by one site,
one resized and one driving a logic net. The picture shows the general
clusters in red and the status group in blue.

.. image:: r19_spares.png

Cell area and the scan enable
-----------------------------

A first build with spares, before the repair change of 55b52c2, gave SIGNOFF FAIL on
the cell-area goal, 6,910.4 um2 against 6,850. The spares took 140.3 um2,
and the rest grew 115 um2, 65 of it in flops: 1,617 SDFHx4 after the tree
against 252 in release 1.1. The setup repair after the tree started from
1,321 violating ends (-124 ps at ``scan_out[12]`` and the fabric flops'
``SE`` pins), because the flow leaves ``scan_en`` free so that hold repair
covers shift, and no mode times those paths at this period (functional mode
holds ``scan_en`` low, shift runs at 10 ns). Setup repair after the tree and
at global route, and leakage recovery, now hold ``scan_en`` and
``test_mode`` low, and hold repair still frees them. Cell area fell to
6,708.9 um2, and recovery, which had judged the same false ends, moved
3,967 cells to RVT again.

The SRAM offset, two ways
-------------------------

.. list-table::
   :header-rows: 1

   * - at the clock-tree stage, placement estimate
     - latency (r19)
     - branch (r19b)
   * - registers' mean at SS, FF
     - 318.3, 209.5 ps
     - 311.0, 210.3 ps
   * - SRAM pins ahead at SS
     - 61.2 to 76.3 ps
     - 49.1 to 95.1 ps
   * - SRAM pins ahead at FF
     - 38.4 to 50.6 ps
     - 22.6 to 66.2 ps
   * - window check
     - pass at both corners
     - fail at FF: banks 2 and 3 and line buffer 0 at 22.6 to 28.3 ps

The branch scheme moves each SRAM gate up the plain tree to the buffer that
puts its pin 95 ps ahead, or onto a buffer of its own from the root's net
where no tree buffer within 150 um is early enough. Banks 2 and 3 and line
buffer 0 lie over 100 um from the root at the inner corner of the L, and
even the root's own buffer reaches them too late. The gain in the
registers' mean was 7.3 ps at SS and none at FF, so release 1.2 keeps the
latency scheme. After routing the latency scheme gives the registers'
mean at 294.7 ps at SS and 192.3 ps at FF (the flow's timing on sign-off's
extraction), against 291.9 and 193.5 ps in release 1.1.

Sign-off
--------

From ``signoff run signoff/occ.toml --record``::

    PASS  slack        36 of 36 items passed, 173 s
    PASS  power        4 of 4 items passed, 531 s
    PASS  ir           2 of 2 items passed, 804 s
    PASS  drc          3 of 3 items passed, 832 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS occ: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r18)
     - r19
   * - placed cells (spares and ties)
     - 38,865
     - 39,933 (1,465, of them 190 ties)
   * - cell area (spares)
     - 6,655 um2
     - 6,708.9 um2 (140.3 um2)
   * - power, leakage at TT
     - 34.4 mW, 1.37 mW
     - 35.3 mW, 1.38 mW
   * - setup at SS, func and shift
     - +15.8, +669.7 ps
     - +15.1, +681.9 ps
   * - hold at FF, TT, SS
     - +12.4, +19.5, +32.1 ps
     - +12.1, +19.0, +30.4 ps
   * - SRAM pins ahead at SS, FF
     - 57 to 66, 34 to 42 ps
     - 61.1 to 72.5, 38.2 to 48.2 ps
   * - hold buffers (SRAM inputs)
     - 522 (85)
     - 531 (0)
   * - Vt mix, SLVT / LVT / RVT
     - 11.1 / 3.7 / 85.2%
     - 14.5 / 4.7 / 80.7%
   * - IR drop, VDD and VSS
     - 1.36%, 1.07%
     - 1.76%, 1.48%

The spares are all SLVT, and without them SLVT is 11.3% of the cells. The
worst IR drop sits at a clock leaf buffer at (57.3, 79.1), beside
``u_bank_1``.

Open
----

* Sign-off drew DRC on 89 windows; further draws on this layout run with
  release 1.2.
* The reference change has not been mapped onto the status group, so
  whether its spares meet timing is release 1.3's to show.
