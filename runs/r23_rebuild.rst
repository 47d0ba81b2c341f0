r23: release 1.3 rebuilt from commits, its port moves traced, DRC on its windows
================================================================================

Release 1.3 was built from ``release/occ_1.2_final.def.gz``, a routed
database kept in the repository, and the requirements leave those out. We
removed it and rebuilt both releases from their commits on the working build
of commit f0c73ec. Sign-off of ``signoff/occ_eco.toml`` on that build passed
every check but ``lock``, which then lacked the derivative's locked limits
(copied in since). The same build served the port-slack trace and the DRC
draws on the change's windows.

Rebuild
-------

``make base-1.2`` first ran the release check, then exported commit 837a4db
with ``git archive`` and ran that tree's ``make final`` at eight threads.
``make release-1.3`` exported commit 569bb19, the commit of this job that
holds the ECO's scripts, constraints and patches with the base taken from
the rebuilt DEF, and ran its ``make eco-local eco-handoff-local``::

    RELEASE CHECK PASS: commit 837a4db in the history, 8 threads, tool versions and sign-off helper as released
    RELEASE 1.2 PASS: build/releases/1.2/src/build/flow/final/occ_final.def has the released digest dd304f6f...fae8d5fb
    the eight-bank flow at this commit gives the same DEF
    RELEASE 1.3 PASS: build/releases/1.3/build/eco/occ_eco.def has the released digest bf04dd44...844e1bf1

The release 1.2 flow took 2 min 17 s alone and 3 min 12 s beside four DRC
draws; the ECO took 4 min. ``make eco-checks`` then ran release 1.3's own
checks in the export (every one passed and rejected its planted input) and
``make release-cases``::

    RELEASE CHECK FAIL: thread count: the release was built at 8 threads and this rebuild asks 16; ...
    RELEASE CHECK FAIL: layout tool version: the release was built with '0.25.0 source=a6fef608b6be' and this machine has '0.25.0-changed source=a6fef608b6be'
    RELEASE CHECK FAIL: sign-off helper: /opt/signoff/sdc.tcl has changed since the release (...); the constraints source it
    RELEASE CHECK FAIL: missing history: commit 837a4dbf35112fdff29145109f18fbda5df26307 is not in build/releases/cases/shallow (a shallow clone or an export); ...

Port slack moves
----------------

``make eco-port-trace`` times every port path of both layouts in both modes
at both corners, in the order of the hand-off's port slack script, whose
figures it repeats to 0.1 ps. Each path's move is split into the reference
register, the clock tree, nets shared with the patch, coupling and slew, and
the parts add up to the move within 0.001 ps.

The port budgets count from the register that the sign-off helper picks
nearest the mean clock arrival. That register changed for both clocks in
every mode and corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - clock
     - mean arrival, base / ECO (ps)
     - reference register, base / ECO
   * - func SS
     - core_clk
     - 294.77 / 294.87
     - ``u_bank_6.pending_address[7]`` / ``u_bank_2.pending_word[34]``
   * - func SS
     - hclk
     - 168.42 / 168.99
     - ``u_cdc_status.status_counters[145]`` / ``[265]``
   * - func FF
     - core_clk
     - 192.30 / 192.36
     - ``u_bank_4.pending_word[27]`` / ``u_bank_2.bank_retire_data[50]``
   * - func FF
     - hclk
     - 101.16 / 101.45
     - ``u_cdc_status.status_counters[22]`` / ``[277]``

Shift mode is alike (``build/releases/1.3/port_trace/port_trace.txt``). The
core clock's mean moved by only 0.1 ps, but the registers nearest it lie
within 0.002 ps of one another while their early and late arrivals differ by
up to 3 ps, and the helper ranks them by the middle of the two. The new
register's late arrival is 1.35 ps earlier and its early arrival 1.55 ps
later, so every core port moved by 1.35 ps of setup and 1.55 ps of hold at
SS, and by 0.02 and 0.10 ps at FF. The fabric clock's mean moved by 0.57 ps
at SS, because new wires load some of its leaves.

.. list-table::
   :header-rows: 1

   * - interface (func, SS setup)
     - worst slack, base / ECO (ps)
     - largest move (ps)
     - its causes (ps)
   * - depth input
     - 150.7 / 146.8
     - -6.59
     - coupling -4.58, slew -3.39, reference +1.35
   * - depth output
     - 55.0 / 51.1
     - -3.96
     - coupling -2.27, slew -0.34, reference -1.35
   * - AHB output
     - 880.1 / 872.5
     - -10.46
     - coupling -6.82, slew -3.26, fabric clock tree -0.93, reference +0.56
   * - AHB input
     - 1,295.0 / 1,293.3
     - -1.77
     - coupling -1.35, reference -0.56
   * - overlay, alpha
     - 88.5 / 89.9, 234.2 / 232.8
     - +1.35, -1.35
     - reference only

No port path runs through a net of the patch. The coupling comes from new
wires beside nets that the change did not touch (``_11431_`` on the AHB read
data gained 1.62 fF, ``_36424_`` on the depth handshake 1.02 fF).

``spef_compare.py`` compared all 40,991 nets that the change did not touch.
Their wiring is the same in both DEFs, and none differs in resistance or
node count:

.. list-table::
   :header-rows: 1

   * - class
     - nets
   * - identical
     - 37,982
   * - only the coupling to changed nets differs
     - 5
   * - capacitance differs, changed wiring within 1 um
     - 3,003
   * - capacitance differs by under 1 aF, far from the change
     - 1
   * - other
     - 0

The 3,003 nets gained 131.9 fF in all, 17.5 fF of it on 169 clock nets
(``clknet_leaf_4__11416_`` +1.68 fF). The extractor grounds couplings below
its threshold, so 859 of them show it as ground capacitance. Extraction of
each DEF again gave the same SPEF except the date. The extraction of the
spliced DEF therefore holds, and no figure of the ECO layout changes. A
copy of the ECO SPEF with one resistor of ``ahb_haddr[10]`` half as large
again fails the comparison.

DRC on the change's windows
---------------------------

``scripts/eco_windows.py`` lists the 10 um windows that the change's added
or removed wiring (5,164 and 910 statements) or its 60 used spares touch: 29
windows, 7 of them with spares. Sign-off's own draw covers 6 of them.
Sign-off draws each window with a weight that follows its signal wires, so
(4,5) and (5,5), two thirds over bank 2 (row, column on the 21 x 21 grid),
are seldom drawn. We started draws with ``--seed`` and stopped them once
their window clips were written, to find seeds that reach those windows, and
then ran those seeds in full.

Seven full draws, seeds 2, 4, 5, 7, 14, 202 and 204, each passed DRC (3 of 3
items, 13 to 16 min at three threads) and together checked every window
that the change touches::

    build/signoff/eco_drc_seed2/drc: 89 windows, 0 without shapes, 15 new, union 15 of the 29 listed in build/releases/1.3/drc_windows.txt
    build/signoff/eco_drc_seed4/drc: 89 windows, 0 without shapes, 5 new, union 20 of the 29 listed in build/releases/1.3/drc_windows.txt
    build/signoff/eco_drc_seed5/drc: 89 windows, 0 without shapes, 4 new, union 24 of the 29 listed in build/releases/1.3/drc_windows.txt
    build/signoff/eco_drc_seed7/drc: 89 windows, 0 without shapes, 1 new, union 25 of the 29 listed in build/releases/1.3/drc_windows.txt
    build/signoff/eco_drc_seed14/drc: 89 windows, 0 without shapes, 2 new, union 27 of the 29 listed in build/releases/1.3/drc_windows.txt
    build/signoff/eco_drc_seed202/drc: 89 windows, 0 without shapes, 1 new, union 28 of the 29 listed in build/releases/1.3/drc_windows.txt
    build/signoff/eco_drc_seed204/drc: 89 windows, 0 without shapes, 1 new, union 29 of the 29 listed in build/releases/1.3/drc_windows.txt
    DRC WINDOWS PASS: all 29 windows listed in build/releases/1.3/drc_windows.txt checked in 7 draws

A single draw fails the same check (seed 2 leaves 14 windows unchecked).
``ECO_DRC_SEEDS`` names these seven seeds. The full draws of seeds 1 to 12,
run first, had left (2,1), (4,5) and (5,5) unchecked. Stopped draws of
seeds 13 to 50, 80 to 88 and 200 to 208 found (2,1) first at seed 14, (4,5)
at seeds 86, 202 and 207, and (5,5) at seeds 204 and 205.

Picture: ``runs/r23_windows.png``. The change's windows are blue, the other
windows of the seven draws green, the SRAMs grey and the notch dark.

Not run or not checked
----------------------

* Net ``net230`` differs by 0.19 aF between the two SPEFs on one M5
  segment, 45 um from any changed wire. We found no cause; it is listed by
  name in the comparison.
* The project's own timing sessions read the kit's stock flop Liberty, in
  which the clock gate's falling arc is conditioned on its enable, while
  sign-off's copies drop the condition. In shift mode the project's mean
  core clock arrival at SS is 296.45 ps against sign-off's 294.77 ps, so the
  project's shift-mode port figures differ from sign-off's. The base and ECO
  layouts were compared with the same libraries, so the trace is not
  affected.
* The trace does not cover the TT corner.
