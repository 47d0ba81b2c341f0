r21: release 1.3, the error counters held at all ones by a metal-only ECO
=========================================================================

Release 1.3 makes ``RANGE_DROPS``, ``BAND_DROPS``, ``DEPTH_FRAMING`` and
``OVERLAY_FRAMING`` stop at 0xFFFFFFFF. It is made on release 1.2's committed
final layout with spare cells and new wiring on M1 to M4 only. ``make eco``
unpacks ``release/occ_1.2_final.def.gz`` and checks it against its digest::

    build/eco/base.def: OK
    dd304f6f3bd4a5356c299c52b867e8a72a957b973b0b6962c6c4e769fae8d5fb  build/eco/base.def

The RTL change is ``eco/occ_status.patch``, applied to a copy of ``rtl/``,
so that ``make`` still rebuilds release 1.2 from the RTL. The run below is
the working build of commit df2b31d; ``signoff run signoff/occ_eco.toml
--record`` on it gave SIGNOFF PASS on 30 checks and wrote the ``occ_eco``
rows of ``runs/signoff.csv``.

From the adder's input to a look-ahead
--------------------------------------

The plan held the registered increment at each counter's adder input. The
review of the change (row E1) showed that this puts an all-ones test of
three gates and up to 44 um of wire ahead of each 32-bit carry chain, which
had 24 to 128 ps of slack in release 1.2: -79 to -212 ps at SS, with no
spare that could be resized. We moved the test ahead of the increment
register instead. An event is dropped when bits 31 to 1 of the count are
all ones and bit 0 or the registered increment is 1, so the adders are
untouched and the test has most of a cycle. Two events in a row from
0xFFFFFFFE still stop at 0xFFFFFFFF. The comparison of the base status unit
with the patched one now names bit 0 of the four increment registers::

    COMPARE 4 registers changed

What the patch costs is the load on the counter bits' QN, which start the
carry chains. With all 32 groups in the status group, setup at SS was
-28.5 ps (``counters[238]``, from ``counters[225]``'s QN at 122 ps instead
of 103). Bits 3 to 0 then moved to a general cluster beside them (-15.0
ps), the clusters went to the counters with least slack first (-4.5 ps),
bit 0 was read after the adder's own inverter of its QN, whose other loads
have 640 ps to spare (+5.6 ps), and bit 1 of ``DEPTH_FRAMING`` too, through
an AOI22 for its small input (+15.2 ps, release 1.2's own worst path).

The patch
---------

Each counter has eight groups of four that are all ones, two NAND4 that go
low unless their groups are, and OAI22 with an inverter that give the
increment register ``event & ~full``. Bits 3 to 0 meet in the general
cluster beside them, through an inverter and a NOR2 for ``~(bit 0 |
increment)``; the two clusters more than 25 um from their status row drive
it through the cluster's buffer. No cell was added, moved, removed or
resized, and no base gate lost its loads.

.. list-table::
   :header-rows: 1

   * - kind
     - used
     - from
   * - NOR4xp25
     - 31
     - 28 from the status group, 3 from general clusters
   * - NAND4xp25
     - 8
     - status group
   * - INVx2
     - 8
     - 4 in the status group, 4 in general clusters
   * - OAI22xp5
     - 4
     - status group
   * - NOR2x1
     - 4
     - general clusters
   * - BUFx2
     - 2
     - general clusters
   * - NOR3xp33, AOI22xp5, NAND3xp33
     - 1 each
     - general cluster g009, for bit 1 of ``DEPTH_FRAMING``

Routing
-------

The 209 changed nets were routed in a session of their own in which the
other 40,991 nets were special wiring. Wiring on M5 and above, with the
vias above M4, was kept as released: a net that only gained pins kept all
its wiring and the router added branches, and a net that lost the
increment register's D kept all but the branch to that pin. The router's
session hid two kinds of fault, which the first full sign-off of the ECO
layout found:

* Min_Area on M4 at five via landings of the four event nets, whose M4
  wires had been dropped with the lost branch. Cutting the branch back to
  its junction, one shape at a time, keeps the landings' wires.
* Line-end spacing on M4 between three new wire ends and two neighbours,
  one of them ``clknet_leaf_4``, which the router does not see against
  special wiring::

      FAIL  routing  rules/Lef58SpacingEndOfLine/M4: _08974_ and clknet_leaf_4__11416_ at 28.309 21.276 um ...
      FAIL  drc      rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (58.49, 74.12)

  The stage now runs the router's own check on the spliced layout with
  every net regular, and routes again with a keep-out at each violation on
  a changed net: the second round was clean (``CHECK 0 violations on
  changed nets``).

New wiring by layer, against the released layout: M2 914 statements, M3
1,132, M4 596, and 431 V1, 971 V2 and 1,120 V3 vias. The masks that change
are M1 (via landings), V1, M2, V2, M3, V3 and M4. Sign-off's frozen check
found M5 to M9 and V4 to V8 unchanged. ``check_wiring`` reports 4 dead ends
(the kept wiring above M4 of the event nets' lost branches, which must stay)
and 5 overlaps of the router's copies with kept wiring; neither is a rule
fault.

.. image:: r21_eco.png
   :width: 300
   :alt: New wiring of release 1.3 over the status unit, M2 green, M3 orange, M4 purple, used spares blue

Sign-off
--------

::

    PASS  frozen       15 of 15 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  slack        36 of 36 items passed, 114 s
    PASS  electrical   13 of 13 items passed, 105 s
    PASS  routing      6 of 6 items passed, 333 s
    PASS  drc          3 of 3 items passed, 673 s
    PASS  lvs          7 of 7 items passed, 243 s
    PASS  mutants      2 of 2 items passed, 702 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       2 of 2 items passed, 2 s
    SIGNOFF PASS occ_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Figures: 0 cells added, removed, resized or moved, 209 nets rerouted.
The own checks (``make eco-checks``) passed on the same build, and each
rejected its planted case: the ECO check (a moved scan input, a second
driver), the spare check with the ECO's used list, scan shift on the ECO
netlist, the saturation through the chains (release 1.2's netlist and an
ungated copy fail), port skew, the abstract, the timing targets and the Vt
mix.

The new paths (``make eco-paths``)::

    ECO PATH slow counter 7 increment D: setup 291.2 ps, hold 150.3 ps
    ECO PATH slow through the tapped base nets: setup 15.6 ps, hold 40.6 ps
    ECO PATH fast counter 7 increment D: setup 570.8 ps, hold 70.8 ps
    ECO PATH fast through the tapped base nets: setup 446.2 ps, hold 15.5 ps

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r20)
     - release 1.3 (r21)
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
   * - IR drop
     - 1.76%
     - 1.76%
   * - core_clk mean at SS / FF
     - 294.8 / 192.3 ps
     - 294.9 / 192.4 ps
   * - port skew (own check)
     - PORT SKEW PASS
     - PORT SKEW PASS, sign-off's figure 9.7 ps
   * - SRAM pins ahead of the mean, SS / FF
     - 61.1 to 72.5 / 38.2 to 48.2 ps
     - 61.1 to 72.5 / 38.2 to 48.2 ps

Mutants
-------

Sign-off's default draw put one mutant in ``occ_status`` (a bit of the
increment register's reset value), which the bench caught; none fell in
the hold condition. Reaching 0xFFFFFFFF takes 2^32 events, so drawn
mutants there would survive the locked bench. We planted them by hand on
the patched RTL: ``||`` to ``&&`` in the test, bits 31 to 2 or 30 to 1 for
31 to 1, bit 0 or the increment left out, an all-ones test on the whole
count, and an event left ungated. ``make saturation`` caught every one of
them, and ``make saturation-netlist`` the four that were also built as
netlists. Leaving ``SATURATING[k]`` out of the test survives, and is
equivalent, since only the four error events are gated.

Not checked
-----------

* DRC ran on sign-off's draw of windows only, as for every release.
* The framing interrupt is not raised again while a framing counter is
  held (row E2); the specification states it.
* SRAM timing, power and IR drop are estimates from typical-only views.
