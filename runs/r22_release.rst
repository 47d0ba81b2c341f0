r22: release 1.3 from a clean checkout of df2b31d
=================================================

We cloned commit df2b31d into an empty folder, with an empty build folder
and an empty HOME, and ran ``make signoff THREADS=8``, then
``signoff run signoff/occ_eco.toml --release --out build/signoff/release``
on the same build. ``make signoff`` took 42 min 11 s and the release run
12 min 40 s. The ``occ_eco`` figures of ``runs/signoff.csv`` come from run
r21's ``--record`` on the working build of the same commit, whose ECO DEF
this build repeated byte for byte, so ``--record`` was not run again.

What the build did
------------------

* Release 1.2's layout from the RTL, byte for byte the committed one
  (``dd304f6f...d5fb``), and its sign-off and own checks, as in run r20.
* Release 1.3 from ``release/occ_1.2_final.def.gz``, checked by its digest,
  and ``eco/``: 60 spares, 209 nets rerouted, the second routing round
  clean. Its DEF has digest ``bf04dd44...1bf1``, the same as run r21's.
* The views of both releases (``build/handoff/`` and
  ``build/eco/handoff/``).

Sign-off
--------

From ``make signoff``::

    SIGNOFF PASS occ: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS occ_eco: 31 passed; not applicable: antenna, rebuilt, levels

From the project's own checks on release 1.3's layout::

    ECO CHECK PASS
    SPARE CHECK PASS
    SCAN PASS: 16 chains shift
    SATURATION PASS build/eco/occ_eco.v
    PORT SKEW PASS
    ABSTRACT PASS: no obstruction in the notch, the L closed on 20 layers, 12 of 176 signal pins reached from the notch
    TIMING TARGET PASS
    VT MIX PASS

each followed by its planted case failing as it must (a moved scan input
and a second driver, a moved, a resized and a connected spare, a cut
chain, release 1.2's netlist and an ungated copy of the ECO netlist).

From the release run::

    PASS  frozen       15 of 15 items passed, 119 s
    PASS  slack        36 of 36 items passed, 105 s
    PASS  routing      6 of 6 items passed, 352 s
    PASS  drc          3 of 3 items passed, 717 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       2 of 2 items passed, 3 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS occ_eco: 31 passed; not applicable: antenna, rebuilt, levels

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r20)
     - release 1.3 (r22)
   * - counters
     - all ten wrap
     - four error counters stop at 0xFFFFFFFF
   * - cells added, removed, resized, moved
     - (base)
     - 0, 0, 0, 0
   * - setup at SS, func / shift
     - +15.1 / +681.9 ps
     - +15.1 / +682.0 ps
   * - hold at FF / TT / SS
     - 12.1 / 19.0 / 30.4 ps
     - 12.1 / 19.0 / 30.4 ps
   * - power at TT
     - 35.289 mW
     - 35.292 mW
   * - cell area, placed cells
     - 6,708.9 um2, 39,933
     - 6,708.9 um2, 39,933
   * - wire length
     - 379,060 um
     - 382,196 um
   * - worst port setup at SS (depth output)
     - +55.0 ps
     - +51.1 ps
   * - worst port hold at FF (scan input)
     - +12.5 ps
     - +13.2 ps
   * - IR drop
     - 1.76%
     - 1.76%

The port slacks moved by up to 7.6 ps (AHB output setup, 880.1 to 872.5
ps); all stay within their budgets. We did not trace each change to its
cause; the new wiring's coupling on the extracted neighbours is the likely
one, since no cell or clock wire moved. The abstract has the
same content in another order, and the Vt counts are those of release 1.2.

Not run or not checked
----------------------

* DRC ran on sign-off's draw of windows only; no further draws were made on
  release 1.3's layout.
* SRAM timing, power and IR drop are estimates from typical-only views.
* No ATPG and no flat SoC timing were run.
