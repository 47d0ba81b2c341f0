=====================
Design review record
=====================

The plan was reviewed twice before design work, by reviewers who had no part in it and saw only the requirements and the plan.
The first round reported findings R1 to R11, which were fixed in the plan.
The second round reported cases C1 to C6, which we settled in the specification before the RTL was written.
Rows M1 to M3 come from the protocol models and the first sign-off runs, which changed the architecture after the plan was fixed.
Release 1.1 (SRAM clock gating, early SRAM clocks, scan order after the tree and hold cells) was reviewed as a plan, findings P1 to P4, and then as a change, before its release layout, by a reviewer who had no part in it and who worked concrete cases against the specification, the RTL, the constraints and a trial layout; the second review's findings are rows Q1 onwards.
Release 1.2 (spare cells, the tree rebuilt with them, and an attempt at an early SRAM branch) was reviewed as a plan, findings S1 to S8, and then, before its layout, by a reviewer who had no part in it and who worked concrete cases on release 1.1's layout; those findings are rows T1 to T10.
Release 1.3 (the four error counters stop at all ones, as a metal-only change on release 1.2's layout) was reviewed as a change before the ECO, by a reviewer who had no part in it and who worked concrete cases on release 1.2's layout; those findings are rows E1 to E9.
The plan to rebuild release 1.3 from commits, and the four-bank derivative, were reviewed as a plan, findings D1 to D10; rows D3 and D6 belong to the rebuild and stand at the end of the table.
The look-ahead form that E1 led to, and the ECO built on it, were reviewed again in the same way, findings F1 onwards.
The plan for the 1.2 GHz speed grade was reviewed as a plan, findings G1 to G5; G1 concerns the four-bank release and was settled before the speed grade changed any shared file. Rows G2 to G5 give the runs of the closed speed grade, release 1.0 of ``rhodolite_occ_1200`` (run r29).
The plans for the counter fix in every block (releases 1.1 of both derivatives) and for the compact outline were reviewed as plans, findings H1 to H5; rows H2, H4 and H5 belong to the counter fix (run r30), and H1 and H3 to the compact outline, which is not built yet.
Each row names the test or run that covers it.
A test named here is a run of the top-level testbench (``+test=NAME``) unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Stale or random band words survive a core reset and win every minimum, so alpha is 0 where the model gives 128.
     - serious
     - After the core reset every word of all ten macros is written to zero before ``depth_ready`` rises.
     - ``core_reset`` (reset in mid-frame, then a frame checked bit for bit); gate simulation from random starts in sign-off
   * - R2
     - The fourth matrix column in s7.16 cannot hold a real camera-to-eye offset.
     - serious
     - ``P[i] = d*r[i] + m[i][3]*2^16``; the integer part of ``P[2]`` is the eye depth.
     - ``helmet`` (lateral and forward offsets), ``edges`` (full-scale entries); model tests
   * - R3
     - A window that moves one eye row per source row keeps only about 107 of 1024 rows with a forward offset.
     - serious
     - ``b(s) = B0 + floor(s*K)``, ``K`` an unsigned fraction up to 1.
     - ``helmet`` (``K`` = 0.87, sloped scene, empty rows at top and bottom)
   * - R4
     - Draining the band at each frame boundary costs about 8,200 cycles a frame and breaks the throughput target.
     - serious
     - The band rolls across frames; the boundary stall is its own figure.
     - ``workload`` (``cycles_per_kpixel`` and ``boundary_stall_cycles``)
   * - R5
     - A footprint that reaches column 1024 or -1 wraps into another word and row.
     - serious
     - Lanes are clipped on the full-width column before the word index; clipped lanes are counted.
     - ``edges`` (both frame edges and far off-frame, ``CLIPPED`` compared with the model)
   * - R6
     - ``depth_ready`` stays high after the reset falls, so the ISP counts a pixel that is then discarded.
     - serious
     - Superseded by C3: the reset is synchronized on both edges and the handshake outputs fall on the edge that sees it; the two cycles before are specified.
     - ``core_reset`` (reset in each cycle of a transfer, with an assertion on handshakes during reset)
   * - R7
     - A write in the first address phase after ``hresetn`` is lost.
     - serious
     - ``hresetn`` is used directly as a synchronous reset in the register block.
     - ``bus_reset`` (AHB write and read in the first cycle after ``hresetn`` rises, and at minimum length)
   * - R8
     - A commit between source rows skips or repeats rows; one shadow is not enough.
     - moderate
     - Superseded by C1: one capture of the whole configuration per frame, at its arming point.
     - ``commits`` (random commits, commits during resets and during the handshake)
   * - R9
     - Feeding the grid over every M9 strap measures almost nothing.
     - moderate
     - Sign-off feeds each rail at the SoC's connection points on M9, at the pitch the integration notes give.
     - sign-off ``ir`` fed at the 21 connection points of each rail (runs r09, r10: 2.15%)
   * - R10
     - Sizing the outline from the final count makes utilization read two points low.
     - minor
     - The 54% is taken from the synthesized netlist with scan flops.
     - floorplan utilization over the L from the synthesized netlist with scan flops, 54.1% (run r01, ``doc/floorplan.rst``)
   * - R11
     - Four banks and two line buffers do not fit across the west arm's north end.
     - minor
     - Banks in facing pairs, groups 0 and 1 along the west edge, 2 and 3 along the south edge; line buffers in the west arm's north-east corner.
     - layout pictures of runs r02 to r10; the floorplan check in CI (macro places and orientations); the lower line buffer still reaches 20.5 um below the notch edge, since side by side they would narrow the logic strip to 19.5 um
   * - C1
     - A commit during the first source rows gives one frame two configurations and can hang the block.
     - serious
     - The whole configuration is captured once per frame at its arming point; the output side travels with the frame.
     - ``commits``; ``rows`` (new ``FRAME_ROWS`` and gain per frame)
   * - C2
     - The walk follows the eye row but the bank slot follows the physical row, so they disagree when ``FRAME_ROWS`` is not a multiple of 4.
     - serious
     - The walk is ordered by physical row.
     - ``rows`` (``FRAME_ROWS`` of 22, 30 and 17 in one run); RTL assertion on the request phase
   * - C3
     - An asynchronously asserted reset drives handshake outputs into running neighbours inside their setup window.
     - serious
     - Both edges of each reset are synchronized; ready and valid fall from the synchronized reset through timed paths.
     - ``core_reset``; sign-off timing of the handshake outputs
   * - C4
     - Leading empty rows stall the depth input for about 12 source rows after the blanking.
     - serious
     - The next frame is armed at the previous frame's last pixel, so its leading rows go out in the blanking.
     - ``rows`` (20 leading empty rows at a fixed input rate)
   * - C5
     - The last alpha row of a frame can take the next frame's gain.
     - moderate
     - The output-side fields travel with the frame's first pixel; dilation and compare switch when it reaches them.
     - ``rows`` (a new gain each frame, no blanking)
   * - C6
     - A core reset alone can load a half-written, uncommitted configuration.
     - moderate
     - The fabric keeps a committed copy, changed only by a commit; the core reloads it after its reset.
     - ``commits`` (core reset between writes and commit)
   * - M1
     - With ``b(0) >= 2`` the first source row waits for a row of its own frame to retire, which waited for the first source row to start: a deadlock.
     - serious
     - Rows above the first window may retire from the frame's arming point.
     - bank pipeline model; ``rows`` (20 and 14 leading rows), ``random`` (``BAND_BASE`` 1772)
   * - M2
     - ``hresetn`` clears the committed copy while the core samples it, so the core can load a torn configuration.
     - serious
     - The core samples a transfer register without reset, loaded as the request rises.
     - configuration model; ``bus_reset`` (``hresetn`` cutting a commit at three points)
   * - M3
     - The core copy of ``hresetn`` entered its synchronizer straight from the AHB input, whose 2.0 ns budget broke the one-period crossing bound by 1.3 ns.
     - serious
     - The core copy starts from an ``hclk`` register.
     - runs r02 to r07; sign-off ``slack`` and ``crossings`` in run r10
   * - P1
     - An ICGx1 on the 25 fF macro clock pin gives about 228 ps of slew at TT and 371 ps at SS, and the tree builder leaves a one-sink net unbuffered. Hung on a leaf, the gate makes the macro clock about 190 ps late at SS: the read path falls to about -184 ps.
     - serious
     - A BUFx4 from the tree's list drives each macro pin from its gate. The pins are built 75 ps ahead of the registers' mean at SS, and the gate's enable is budgeted at the gate's clock pin.
     - clock-tree stage and post-route timing reports (``SRAM CLOCK`` lines: arrival against the mean, slew, enable setup and hold, both corners); sign-off ``clocks``, ``electrical`` and ``slack``; run r17
   * - P2
     - The SRAM rule checker sampled the macro clock pin. With the gate closed during the core reset it kept a stale reset sample and flagged the legal sweep, and the rule run failed. The gated macro also keeps its last word on ``rd_out``, so a register that takes read data late passes the bench.
     - serious
     - The checker samples the block's ``core_clk``. The function is shown unchanged by the bench and the full-size frames, not by the equivalence proof. A new assertion holds every capture of read data to the cycle after a read.
     - ``make rules`` and ``make rules-mutants`` (the mutant ``line_queue_read_late`` passes the bench and is caught by the assertion); sign-off ``bench``; ``make full-frame``; run r17
   * - P3
     - The gate's test enable can only force the clock on, so a shift cycle with random ``ce_in``, ``we_in``, address and data still writes the macros, whatever the test enable.
     - moderate
     - The test enable stays on ``scan_en``, and the sweep after the core reset clears what shift wrote.
     - ``make scan-frame`` (random shift on the final netlist, which writes every macro, then both resets and the ``helmet`` frame against the model) and ``make scan-frame-case`` (bank 2 without its sweep must fail); run r17
   * - P4
     - The constraints derate the SRAM delays by 10% but not its 50 ps setup and hold checks, so an offset sized from the reported hold alone is 5 ps short.
     - minor
     - The offset is sized with 5 ps more hold and 5 ps less setup, and the constraints say so.
     - offset derivation in *Rhodolite-OCC floorplan*, section SRAM clock offset; SRAM input setup at SS and hold at FF after routing (``SRAM INPUTS`` lines); run r17
   * - Q1
     - The tree builder built the SRAM offset partly by making every register later: the registers' mean at FF moved from 178.8 to 205.8 ps (r16), and an SoC register balanced to release 1.0's figure would miss the block's input hold by 10.9 ps.
     - moderate
     - The offset is asked at 70 ps, near the low end of its window, which keeps the registers' mean at 291.9 ps at SS and 193.5 ps at FF; the integration notes give the new arrivals and margins and warn against release 1.0's.
     - mean arrival at SS, TT and FF and port slack by interface in run r18, against r15; sign-off ``clocks`` and own port-skew check
   * - Q2
     - The flow read the SRAM pins' late arrival against the registers' mean taken halfway between early and late, so the offset read about 16 ps low; the offset rested on a tree option of the layout tool's own, and without it the stage still ended normally.
     - minor
     - Both arrivals are taken halfway. The floorplan notes derive a window of 49 to 140 ps at SS and at least 32 ps at FF, and the clock-tree stage and every post-route timing session fail outside it.
     - ``SRAM CLOCK PASS`` lines in the clock-tree and timing logs of run r18; ``make sram-clock-case`` (the stage without the option must fail)
   * - Q3
     - The read-data rule's two bank bindings had no planted mutant.
     - minor
     - Two mutants take the retire and merge captures a cycle or two late.
     - ``make rules-mutants`` (``bank_retire_read_late``, ``bank_merge_read_late``, caught by ``u_retire_read`` and ``u_merge_read``); the plain bench catches both too
   * - Q4
     - The specification said that the SRAM returns an unknown word after a cycle without a read; with the gated clock it holds its last word.
     - minor
     - The specification states the read-data rule and names the assertion that checks it.
     - *Rhodolite-OCC specification*, sections SRAM clocks and Bank engine
   * - Q5
     - The integration notes, the floorplan notes and the sign-off entry for the scan ports described release 1.0 (arrivals, margins, power, Vt counts, scan order), and the notes did not say that a core reset must follow scan shift.
     - minor
     - Rewritten from run r18, with the reset rule in the integration notes' Test section.
     - *Rhodolite-OCC integration notes*; ``make scan-frame`` in run r18
   * - Q6
     - 16 buffers fed by a tie cell, the RTL's tied scan outputs cut off their ports by the first stitch, drove nothing (r15 and r16).
     - minor
     - The re-stitch after the tree removes buffers and tie cells that drive nothing.
     - ``SCAN ... removed`` line of the clock-tree log in run r18
   * - S1
     - Spare flops with tied clock pins are unclocked registers: the placement stage's timer check and sign-off's constrained check fail on them.
     - serious
     - Spare flops are DFFHQNx1, off the chains, with D tied low and the clock of the nearest scan flop's domain from the tree, and free of dont_touch.
     - placement stage's ``check_setup`` (clean); sign-off ``constrained`` and ``clocks``; 16 chains of 658/659 and 528/529 flops unchanged; run r19
   * - S2
     - The counter flops have only QN, so the reference change needs 32 NOR4, and density placement gives the status unit about two clusters.
     - serious
     - A status group of four rows (40 NOR4, 12 NAND4, 12 NOR2, 8 NAND2, 8 INV, 4 AOI22, 4 OAI22, 4 flops) at the counters' centroid.
     - ``make check-spares`` (kinds by cluster and place); the timing of the reference change on these spares is release 1.3's
   * - S3
     - Reaching 0xFFFFFFFF through the ports takes 2^32 events, and sign-off's bench may not reach inside the design.
     - serious
     - The saturation test is an own check on the RTL and, loaded through the chains, on the netlist.
     - ``make saturation`` on the patched RTL, in CI (in release 1.3's export since the main line carries the fix, ``make release-1.3-model``); ``make saturation-netlist`` on the ECO netlist, its planted case on release 1.2's netlist, and ``make saturation-netlist-eco-case`` on the ECO netlist without its gating
   * - S4
     - Changing the status RTL makes ``make`` synthesize and place a new base, from which a metal-only ECO cannot start.
     - moderate
     - Release 1.2's final layout was committed as the tape-out database, with its digest. Committed routed databases are out of scope, so it is now rebuilt from its own commit instead (row D3).
     - ``make base-1.2``, which rebuilds it from commit 837a4db and checks its digest; release 1.3 starts from it
   * - S5
     - Leakage recovery swaps every L or SL cell that is not dont_touch and drives no clock; a spare flop has no timed path and would go to RVT.
     - moderate
     - Recovery skips ``spare_*`` by name (and the status unit, see T2).
     - ``make check-spares`` (no spare resized) and its planted case; run r19
   * - S6
     - With only M8 and M9 frozen, the router's ECO round moves M5 to M7 unseen.
     - moderate
     - M5 to M9 and the vias above M4 are frozen in the ECO, with the changed nets routed among nets held as special wiring.
     - release 1.3
   * - S7
     - One tie cell for each spare input gives 2,040 ties over 60 clusters and breaks the 41,500 placed-cell goal.
     - minor
     - One tie-high and one tie-low cell a cluster.
     - sign-off ``goals`` (39,938 placed cells); ``make check-spares``; run r19
   * - S8
     - A spare gate with tied inputs has a constant output, which the structure check would fail unless listed.
     - minor
     - Wrong for this sign-off: an open spare output is not counted as a constant output, and an allowance for ``spare_*`` fails as matching nothing. No entry is made.
     - sign-off ``structure`` with and without the entry on run r19's layout
   * - T1
     - An early SRAM branch built by the tree builder is balanced back to the registers (pins -11 to +4 ps ahead on a trial).
     - serious
     - The branch is built after a plain tree, by moving each gate up the tree or onto a buffer from the root. It lowered the registers' mean by 7 ps but left banks 2 and 3 and line buffer 0 at 22.6 to 28.3 ps at FF, so the latency scheme is kept.
     - clock-tree stage with ``sram_clock_scheme branch``, run r19b; *Rhodolite-OCC floorplan*, section SRAM clock offset
   * - T2
     - The counters' D pins have only 39.8 to 212.8 ps of setup at SS, recovery had moved their paths to RVT, and the midpoint between counters and register block lies inside ``u_bank_1``.
     - serious
     - The group sits at the counters' centroid with its own flops, and recovery leaves the status unit's cells at their Vt. The change's timing is checked in release 1.3.
     - ``SPARES status group`` line of the placement log; ``RECOVERY`` lines; run r19
   * - T3
     - 60 density clusters leave 28% of row points beyond 20 um, and a tighter radius breaks the area goal.
     - serious
     - The count is set from the area goal and placed for coverage after 36 by density: 91 clusters, 140 um2, every point within 18.5 um of a centre.
     - ``make check-spares`` (distance rule); sign-off ``goals`` (6,709 um2 against 6,850); run r19
   * - T4
     - The 20 um derivation took a 10 ps input slew; with the wire's own slew a fix at 20 um costs about 68 ps, not 31 ps.
     - moderate
     - The floorplan notes derive the fix's cost with slew and say which paths a spare at full distance serves (78 ps of slack).
     - *Rhodolite-OCC floorplan*, section Spare cells
   * - T5
     - The spare check had no reference for moved or resized, and no format for the used list.
     - moderate
     - The check compares with a base DEF (the placement for 1.2, release 1.2's database for 1.3), and ``flow/spares_used.txt`` names used spares, which must drive a load.
     - ``make check-spares`` and ``make check-spares-case``; run r19
   * - T6
     - Every spare flop on ``core_clk`` would make an unsynchronized crossing if used in the fabric.
     - moderate
     - Each cluster's flop takes the clock of its nearest scan flop.
     - ``spares.txt`` of the placement stage (``hclk`` and ``core_clk`` flops); sign-off ``crossings``; run r19
   * - T7
     - The choice between the two offset schemes was not defined, and the case test has no meaning under the branch scheme.
     - moderate
     - Both were taken to the tree stage on the same placement and judged on the window at both corners first, then the mean. The latency scheme is kept, so the case test stands.
     - run r19 and r19b; ``make sram-clock-case``
   * - T8
     - An allowance for the spares' outputs is unneeded and may fail; equivalence with extra flops is untested.
     - minor
     - No allowance is made (see S8). The equivalence proof of the placed netlist with the spares passes.
     - ``make equivalence`` on run r19's placement; sign-off ``equiv``
   * - T9
     - The tie wiring was stated inconsistently, and the tie cell has no capacitance limit.
     - minor
     - The floorplan notes give the tie for each kind, and the limit claim is dropped.
     - *Rhodolite-OCC floorplan*, section Spare cells
   * - T10
     - The flow's stamps, recovery, the re-stitch and the own checks must learn of the spares.
     - minor
     - Done in the placement stamp, recovery, the re-stitch and ``own-checks``.
     - ``make own-checks`` in run r20
   * - E1
     - With the all-ones test at the adder's input, three gates and up to 44 um of wire stand ahead of each 32-bit carry chain: setup at SS would be -79 to -212 ps on the four counters, and no spare can be resized.
     - serious
     - The event is dropped ahead of the increment register when the count after this cycle's increment is all ones, so the adders are unchanged. Bits 3 to 0 meet in the general cluster beside them; bit 0, and bit 1 of ``DEPTH_FRAMING``, are read after the adder's own inverter.
     - Run r21: setup at SS +15.2 ps (release 1.2's worst path), hold at FF +12.1 ps; sign-off ``slack`` on the ECO layout
   * - E2
     - A framing counter held at 0xFFFFFFFF no longer changes, so the framing interrupt is not raised again after firmware clears it.
     - serious
     - Kept, because the change request names both framing counters. The specification and the interface notes state the outcome; the other framing counter still raises the interrupt.
     - ``make saturation`` (interrupt once at the maximum, never while held)
   * - E3
     - The adder-side patch gated only bit 0 of a five-bit addend whose bits 4 to 1 are flops with D tied low, so it differed from the RTL from a state that scan can load.
     - serious
     - The look-ahead gates only the event into bit 0 of the increment register, in the RTL and in the netlist alike.
     - Sign-off ``equiv`` of the ECO netlist against the synthesis of the patched RTL (run r21)
   * - E4
     - Six changed nets have wiring on M5 to M7, so routing them anew on M1 to M4 changes the frozen masks.
     - serious
     - Changed nets keep their wiring above M4, and nets that only gained pins keep all of it; the router adds branches on M2 to M4.
     - Sign-off ``frozen`` with M5 to M9 and V4 to V8 held (run r21)
   * - E5
     - A scan input moved onto a net of the patch passes equivalence (scan_en = 0), the frozen check and a random flush.
     - moderate
     - ``scripts/check_eco.py`` allows pin moves only on spares and on the increment registers' D, and a rewired net only where a pin moved.
     - ``make eco-checks`` in ``make signoff``, with the planted moved scan input
   * - E6
     - A used-spares list in the base flow would fail the release 1.2 spare check on every used spare.
     - moderate
     - The ECO writes its own list; the ECO spare check reads it against the released layout.
     - ``make check-spares-eco`` and its planted case
   * - E7
     - A load in the wrong phase or with an increment bit set makes the netlist saturation check vacuous or wrongly failing.
     - moderate
     - Each round reads the loaded values back before its functional cycles, loads the increment bits as zero and covers two events in a row. The RTL and the ECO netlist each have a planted failure.
     - ``make saturation-netlist``, ``saturation-netlist-case`` (release 1.2), ``saturation-netlist-eco-case``; sign-off fault ``counter_wraps_again``
   * - E8
     - Mutants drawn in the hold condition survive the locked bench, which cannot reach the maximum.
     - moderate
     - Recorded; the own saturation checks catch them.
     - Run record r21 (mutant table); sign-off ``mutants`` on the patched RTL
   * - E9
     - The reference model still wraps the four counters.
     - minor
     - The model's counter rule for release 1.3 is a patch with its tests.
     - ``make eco-model`` in CI, and in release 1.3's export since the main line carries the fix (``make release-1.3-model``)
   * - F1
     - Event nets that lost the increment register's D keep a dead branch of their released wiring above M4, whose via landings on M4 fall short of minimum area once the M4 patches are dropped.
     - serious
     - Such a net keeps all its wiring except the branch to the lost pin, cut back to the junction one shape at a time, so the landings keep their M4 wires and patches.
     - Sign-off ``routing`` on the ECO layout (run r21)
   * - F2
     - A new event wire broke end-of-line spacing to a clock net's line end, while the router's own count was hidden among the held nets' split shapes.
     - serious
     - The ECO stage reads the router's report and stops on any violation on a changed net, apart from the two kinds that its session makes itself.
     - ``make eco`` (stage fails on a router violation); sign-off ``routing`` and ``drc``
   * - F3
     - A NOR4xp25 beside bit 0 of ``OVERLAY_FRAMING`` drove 39 um to its status row, and the NAND4 input there reached 324.7 ps against the 320 ps slew limit.
     - serious
     - A general cluster more than 25 um from its row drives it through the cluster's buffer.
     - Sign-off ``electrical`` on the ECO layout (run r21)
   * - F4
     - Make echoed the saturation run's recipe, whose failure branch names ``SATURATION FAIL``, so the planted fault's verdict string appeared on a clean run too.
     - moderate
     - The simulator line is silent, so only the bench's verdict can print the string.
     - Sign-off ``faults`` on the release 1.3 configuration
   * - F5
     - The ECO check passed a spare inverter added as a second driver of an event net.
     - minor
     - A spare output may drive only a net of the patch, and each such net has one driver.
     - ``tests/cases/eco_bad_change.sh`` in ``make eco-checks``
   * - F6
     - The specification named only all ones with an event registered as a scan-only state; bits 4 to 1 of the increment, loaded by scan, are added unsaturated.
     - minor
     - The specification states both scan-only states and that the core reset after shift clears them.
     - *Rhodolite-OCC specification*, section Status counters
   * - F7
     - The planted fault ``alpha_marks_no_reset`` was reported as not caught on both sign-off configurations.
     - moderate
     - See the run record of run r21 for its verdict on this build.
     - Sign-off ``faults``
   * - D1
     - The released testbench holds the input to one pixel per four cycles, which four banks cannot meet: in the ``rows`` run a pixel that crosses a 16-pixel word takes a six-cycle round, the paced source never catches up and ``late_pixels`` rises, and the frame bench fails at its first mid-row crossing.
     - serious
     - The rate rules take the bank count from the bench define ``OCC_TB_BANKS`` that each design description sets. At four banks a paced pixel may go in two cycles later for each six-cycle round before it, from the model's crossing masks (``crossings.hex``), and the frame bench allows two low ``depth_ready`` cycles for each. A missing define fails every run. With eight banks every check is as released.
     - The changed testbench on release 1.3's build (``signoff/occ_eco.toml``, design, bench and gate simulation, figures 4,000, 40 and 14,380 as released); sign-off's bench on ``occ4`` with ``rows``; ``make rows-late-case`` and ``make rows-pause-case`` (planted late pixel and paused frame)
   * - D2
     - With word A written at slot g+5 and B at g+7, both merged words wait together, so each engine needs two 256-bit pending words, 1,024 more scan flops and about 373 um2, over the cell-area goal.
     - serious
     - The six-cycle round reads A, writes back the previous request's last word, writes back A, reads B, then serves the retire. Only one word is ever pending at a read, so each engine keeps one pending word (with a valid bit, which the model found necessary) and one bypass source.
     - Murphi model ``bank4_pipeline`` (seed ``FIRST_ORDER`` fails on a second pending word); ``make rounds`` cases ``orders`` and ``bypass`` (rounds of four and six cycles in every order, bypass hit in each); cell area in sign-off's goals for ``occ4``
   * - D4
     - The depth input and splat run on the free-running phase, and the reprojection is a fixed pipeline with no stall, so the pixel after a six-cycle round is lost and the next round starts in the wrong phase.
     - serious
     - The reprojection keeps its four-cycle round. The splat, banks and retire run on a round counter advanced by four or six cycles, a six-entry FIFO with pass-through sits before the splat, and the depth input issues only against a credit that counts the FIFO and the reprojection.
     - Murphi model ``bank4_fifo`` (seeds for the credit, pass-through, depth and alignment); ``make rounds`` cases ``worst`` (6,000 per 1,000 pixels) and ``aligned`` (4,000), every alpha against the model
   * - D5
     - All four banks in the west arm leave about 750 um2 along the notch for about 1,070 um2 of retire, dilation and compare cells.
     - serious
     - One facing pair in each arm, row groups 0 and 1 in the west arm above the depth pins and 2 and 3 along the south edge east of the south pins, the crossbar root at the inner corner, the line buffers and output units along the notch.
     - *Rhodolite-OCC floorplan notes*, section Four-bank derivative; placement density, global-route overflow and ``make compare-blocks BLOCK=occ4`` (run r25)
   * - D7
     - The plan pointed at a walk by eye row modulo 4, which the specification had replaced by the physical row.
     - moderate
     - The derivative's walk is ordered by physical row.
     - ``rows`` at four banks, with frames of 18, 19 and 17 rows
   * - D8
     - One bypass select net to 256 bits would add its slew to the merge path that sets the clock.
     - moderate
     - Each engine keeps registered copies of the lane and bypass selects for each of its 16 lanes.
     - Routed setup at SS on the merge path (run r25)
   * - D9
     - The frame-rate figure divided by 4,194,304, the pixel cycles at four cycles a pixel, in place of the 1,048,576 pixels of a frame.
     - moderate
     - The specification derives the frame rate as 1.125 GHz / (4,208,704 + 2,097,152 s). 240 Hz holds for a crossing share s up to 0.228 at 1.125 GHz (the plan's 0.23 and 4.461 cycles a pixel count the 888 ps constraint period, whose frame has 4,692,192 cycles), and the worst case is 178.4 Hz.
     - *Rhodolite-OCC specification*, section Four-bank derivative, Throughput; ``make full-frame BLOCK=occ4`` (4,475,940 cycles a frame, 251.6 Hz, 13.4% of pixels crossing)
   * - D10
     - A footprint cut at the frame's left edge (x0 of -3 to -1) has x0 mod 16 of 13 to 15 but all its pixels in word 0, so a test on the unclipped column takes a six-cycle round with an empty second word.
     - moderate
     - Crossing is decided on the clipped columns.
     - Murphi seed ``CROSS_CLIPPED``; ``make rounds`` case ``edges`` (footprints cut at both frame edges, round lengths counted at the depth port) and its planted case with crossings judged on unclipped columns
   * - D3
     - The base rebuilt from release 1.2's commit matches its digest only under run r20's conditions: 16 threads, an updated synthesis or layout tool, a changed sign-off helper or a shallow clone would each break it, and the ECO stage read the working tree's ``flow/`` and ``constraints/``, which the derivative changes.
     - serious
     - ``make base-1.2`` checks the history, the thread count, the tool versions and the helper digest (``release/occ_1.2_build.txt``) before it exports commit 837a4db and runs its flow at eight threads. ``make release-1.3`` runs the ECO in an export of commit 569bb19 and compares its DEF with run r22's digest.
     - Both digests rebuilt in runs r23 and r24; ``make release-cases`` stops a wrong thread count, a changed layout tool version, a changed helper and a shallow clone, each with its cause
   * - D6
     - The port budgets count from the register that the sign-off helper picks nearest the mean clock arrival in each run, and new wiring beside a clock leaf can change that choice and move every port of the clock together.
     - moderate
     - The port trace prints the reference register and the mean arrival of each clock in each mode and corner, for both layouts, and splits each port path's move into its causes.
     - ``make eco-port-trace`` (run r23): the reference register changed in all eight cases and moved the core ports by 1.35 ps of setup and 1.55 ps of hold at SS; coupling to new wires gave the larger depth and AHB moves
   * - G1
     - The four-bank release was built from the current ``rtl/``, ``flow/`` and ``constraints/``, and its released digest was only recorded, so a change to a shared file for the speed grade could move its layout with nothing failing, and a later metal-only fix would start from a layout that is not the released one.
     - serious
     - ``make release-occ4`` rebuilds it from its release commit f23234a as release 1.2 is rebuilt: the release check on its own record (history, eight threads, tool versions, sign-off helper digest), the export held to the commit file for file, that tree's own flow at eight threads, and the DEF against the released digest. ``signoff/occ4.toml`` signs off the export's RTL, netlist, layout, constraints and fault patch, and its own checks run in the export. The released constraints source ``constraints/occ_common.sdc`` from the root, so the export stops unless that file equals the release's.
     - Run r27: the clean-checkout ``make signoff`` rebuilt the released DEF (df5ad3d0...ae4aea73) and signed off and checked the four-bank release on it; ``make release-occ4-cases`` stops an export with a changed ``flow/config.tcl`` and a DEF changed in one line, each with its cause
   * - G2
     - ``depth_ready`` had +51.1 ps at 888 ps, so about -4 ps at 833 ps against the +10 ps goal, since its gate takes the synchronized core reset from the synchronizer's last stage, the latest clock sink; none of the other levers reaches it.
     - moderate
     - The plan: the three handshake gates take their reset from a copy of the last stage by the pins, under the speed grade's define. Not built: in the first routed layout at 833 ps ``depth_ready`` keeps +89.4 ps of setup at SS, the overlay output +57.3 ps and the alpha output +210.5 ps, so the block keeps one reset stage (*Rhodolite-OCC specification*, section 1.2 GHz speed grade).
     - Port slacks of the first routed layout at 833 ps at SS (run r28) and of the closed layout in both modes at both corners: depth outputs +68.3 ps at SS, every group at least +21.0 ps of hold at FF (run r29); the bench's reset runs (``core_reset``, ``bus_reset``, ``reset_sweep``, ``commits``) on the synthesized and the final netlist from all ones and three random starts, and ``make scan-core-reset`` on the final netlist, pass (run r29)
   * - G3
     - The SRAM clock offset's window was one shared setting of 49 to 140 ps, while at 833 ps the gate enables allow only about 85 ps; a pin 120 ps ahead would pass the tree stage.
     - moderate
     - The window is a setting of each block (``sram_clock_window`` in ``flow/config.tcl``): 49 to 85 ps at SS for the speed grade, with the tree asked for 70 ps; the specification derives both ends.
     - The tree stage's window check on the first layout at 833 ps (run r28) and on the closed layout: pins 55.1 to 66.7 ps ahead at SS and 35.4 to 45.5 ps at FF, enables at least 40.0 ps at SS; both ends derived again from it in *Rhodolite-OCC floorplan*, section 1.2 GHz speed grade, which lists where they are wider than that layout's own figures; ``make sram-clock-window-case`` stops the tree stage with the pins asked 145 ps ahead (run r29)
   * - G4
     - The plan named only the multipliers and ``event_base`` as ends to cut, while placement repair at 888 ps starts on the retire's ``row_final`` and the compare product keeps only 48 ps.
     - moderate
     - The ends are ranked from the first placement at 833 ps, by unit, before and after the repair, before any RTL change.
     - The slack map of run r28: before the repair the dilation's column registers (-110.8 ps), the two coordinate multipliers (-30.4 ps), the banks (-17.2 ps) and the compare unit (-15.9 ps) lead; after it the worst end has +29.5 ps, so no RTL cut was made; the first routed layout ends at -2.8 ps on the multipliers, the compare input and ``row_final``; the closed layout reaches +16.0 ps at SS by the layout's own repairs (run r29)
   * - G5
     - A top parameter selecting the deeper pipeline would leave sign-off's bench, coverage and mutants on the released pipeline.
     - moderate
     - The speed grade's pipeline is selected only by the design define ``OCC_CORE_MHZ=1200``, which ``designs/occ_1200.json`` gives to synthesis and the bench alike; it selects no RTL change at present, so the speed grade's netlist is the eight-bank block's.
     - ``designs/occ_1200.json``; ``make base-equivalence`` still proved the eight-bank netlist against release 1.2's RTL (since the counter fix, release 1.2's netlist is proved against its own RTL in its export, ``make release-1.2-equivalence``); sign-off's bench, coverage and mutants on ``occ_1200`` pass with the define, in CI (``make ci-signoff1200``) and in run r29, and ``make equivalence BLOCK=occ_1200`` proves the speed grade's placed netlist against its RTL
   * - H2
     - The derivatives' releases 1.1 were to run from the current tree and be proved against the main-line RTL, with only their bases held to digests, so the next change to ``rtl/``, ``flow/`` or ``eco/`` would fail the proofs in ``make signoff`` or move a derivative's change unseen.
     - serious
     - Each release 1.1 has its own commit (``release/occ4_1.1_build.txt``, ``release/occ_1200_1.1_build.txt``). ``make release-occ4-1.1`` and ``make release-occ_1200-1.1`` run the release check on it, export it and hold the export to it file for file, run that tree's metal-only flow on the rebuilt release 1.0 DEF at eight threads, and hold the ECO DEF to ``release/ID_1.1_eco.sha256``; sign-off reads the export's RTL, netlist, layout and constraints.
     - Run r30: the clean-checkout ``make signoff`` rebuilt both bases and both changes with their digests; ``make release-occ4-1.1-cases`` and ``make release-occ_1200-1.1-cases`` stop an export with a changed ``flow/config.tcl`` and an ECO DEF changed in one line, each with its cause
   * - H4
     - With the fix in ``rtl/`` and ``model/``, the proof of the eight-bank RTL against release 1.2's must fail, and CI's ``make eco-model`` and ``make saturation`` patched copies of trees that already carry the change.
     - moderate
     - Release 1.2's netlist is proved against its own commit's RTL in its export (``make release-1.2-equivalence``), and the main-line RTL against release 1.3's ECO netlist (``make counter-equivalence``). Release 1.3's patches are applied only in its export (``make release-1.3-model``). CI runs the model's counter tests and ``make saturation saturation-case`` on the RTL of all three blocks.
     - CI green with the fix in the main line; in run r30 ``make counter-equivalence`` gives EQUIVALENT and NOT-EQUIVALENT on its planted steps-of-two RTL, and ``make release-1.2-equivalence`` EQUIVALENT and NOT-EQUIVALENT on its planted RTL. Release 1.2's netlist against the fixed RTL ends without a verdict, as the two differ only at a count of all ones, so that planted case (``make counter-equivalence-release-1.2``) stands as a listed miss
   * - H5
     - The speed grade's screen reaches 362 of its 385 windows, so no number of picked draws completes its coverage, and a window of a change that no seed reaches on the 1.1 layout could go unchecked.
     - moderate
     - Only the reached windows are claimed, and the rest stay listed. Every window that a change touches must be checked by a passed draw on its 1.1 layout; more seeds are screened where none reaches one. A window that the change leaves alone keeps release 1.0's draws only where the two GDS files are identical over the window grown by the deck's largest rule distance (30 um, rule ``ACTIVE.LUP.1``).
     - ``make eco-drc-windows DRC_LAYOUT=occ4_eco`` (or ``occ_1200_eco``) with its planted shape (``make eco-drc-compare-case``); the draws of run r30 (``runs/r30_derivatives.rst``)
