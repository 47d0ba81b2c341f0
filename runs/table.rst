Runs
====

Slacks are in ps at the SS corner (0.63 V, 100 C) with 5% OCV, 10% on the
SRAMs and 27 ps of setup uncertainty on the core clock. Hold is the worst of
the slow and fast corners from the clock tree on, and ideal before it. Area
is standard-cell area in um2; the ten SRAMs add 12,640 um2 to every row.
Cells exclude taps, fill and macros. Figures that rest on the SRAM timing are
estimates, because the SRAMs have a typical view only.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
     - cells
   * - r01
     - 163a9ff
     - synthesis
     - -84 (estimate)
     -
     -
     -
     -
     - 5,000
     - 33,514
   * - r02
     - 163a9ff
     - placement
     - -1,131.3
     - -32,150.8
     - -5.7 (ideal clocks)
     -
     -
     - 6,320
     - not recorded
   * - r03
     - db10d95
     - placement
     - -1,131.2
     - -1,137.9
     - -5.2 (ideal clocks)
     -
     -
     - 6,415
     - not recorded
   * - r04
     - a7eedf4
     - routing
     - -1,288.4
     - -1,288.4
     - 8.6
     - 0
     - 0
     - 6,854
     - 42,684
   * - r05
     - ec18a6c
     - routing, sign-off timing and layout
     - -1,318.2
     - -1,318.2
     - 7.5
     - 0
     - 0
     - 6,895
     - 43,210
   * - r06
     - 4ef13a2
     - routing
     - -1,286.3
     - -1,286.3
     - 7.1
     - 0
     - 0
     - 6,801
     - 42,499
   * - r07
     - 3418ef0
     - full sign-off run
     - 23.6
     - 0
     - 8.1
     - 0
     - 0
     - 7,064
     - 44,186
   * - r08
     - f195583
     - routing
     - 23.9
     - 0
     - 10.1
     - 0
     - 0
     - 7,006
     - 43,848
   * - r09
     - 28ee28d
     - full sign-off run
     - 15.5
     - 0
     - 3.1
     - 0
     - 0
     - 7,132
     - 44,456
   * - r10
     - 7b97c74
     - clean checkout to GDS, full sign-off (SIGNOFF PASS)
     - 15.5
     - 0
     - 3.1
     - 0
     - 0
     - 7,132
     - 44,456
   * - r11
     - 2d3fcf4
     - clean checkout, make signoff (SIGNOFF PASS, 30 checks)
     - 15.5
     - 0
     - 3.1
     - 0
     - 0
     - 7,132
     - 44,456
   * - r12
     - dae2231
     - routed timing on sign-off's extraction, hold ECO, sign-off slack and clocks
     - 15.4
     - 0
     - 12.1
     - 0
     - 0
     - 7,139
     - 44,553
   * - r13
     - 736712e
     - clean checkout, make signoff (SIGNOFF PASS, 29 checks)
     - 15.4
     - 0
     - 12.1
     - 0
     - 0
     - 7,139
     - 44,553
   * - r14
     - 3f32dd4
     - release trial: clean checkout, make signoff and --release (SIGNOFF PASS, 30 checks, both)
     - 15.4
     - 0
     - 12.1
     - 0
     - 0
     - 7,139
     - 44,553
   * - r15
     - 4e41682
     - release 1.0: clean checkout, make signoff and --release (SIGNOFF PASS, 30 checks, both)
     - 15.4
     - 0
     - 12.1
     - 0
     - 0
     - 7,139
     - 44,553
   * - r16
     - f6b3db1
     - release 1.1 candidate, SRAM pins asked 100 ps ahead: clean checkout, make signoff (SIGNOFF FAIL on the record alone)
     - 15.6
     - 0
     - 12.1
     - 0
     - 0
     - 6,756
     - 39,480
   * - r17
     - 4365631
     - release 1.1 candidate, SRAM pins asked 70 ps ahead: clean checkout, make signoff (SIGNOFF FAIL on the record alone), then --record
     - 15.8
     - 0
     - 12.4
     - 0
     - 0
     - 6,655
     - 38,865
   * - r18
     - 2b0fc38
     - release 1.1: clean checkout, make signoff and --release (SIGNOFF PASS, 30 checks, both)
     - 15.8
     - 0
     - 12.4
     - 0
     - 0
     - 6,655
     - 38,865
   * - r19a
     - before 55b52c2
     - first build with spares: SIGNOFF FAIL on cell area (6,910.4 um2)
     - 21.4
     - 0
     - 12.1
     - 0
     - 0
     - 6,910
     - 40,834
   * - r19b
     - 55b52c2, branch scheme
     - early SRAM branch tried: clock-tree stage stops, SRAM pins 22.6 ps ahead at FF
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r19
     - 55b52c2
     - spares, functional-mode setup repair: SIGNOFF PASS, 29 checks, --record
     - 15.1
     - 0
     - 12.1
     - 0
     - 0
     - 6,709
     - 39,933
   * - r20
     - 837a4db
     - release 1.2: clean checkout, make signoff and --release (SIGNOFF PASS, 30 checks, both)
     - 15.1
     - 0
     - 12.1
     - 0
     - 0
     - 6,709
     - 39,933
   * - r21a
     - e370bde
     - release 1.3 ECO: look-ahead on spares, all groups in the status group (own timing)
     - -28.5
     - -64.9
     - 12.1
     - 0
     - not run
     - 6,709
     - 39,933
   * - r21b
     - 871fba9
     - release 1.3 ECO: bits 3 to 0 beside the counters, bit 0 and one bit 1 after the adder's inverters (sign-off: routing and DRC FAIL on M4 line ends, 28 other checks PASS)
     - 15.1
     - 0
     - 12.1
     - 0
     - 2 (M4.S.2)
     - 6,709
     - 39,933
   * - r21
     - df2b31d
     - release 1.3 ECO: branches cut back to their junctions, a second routing round around the router's check (SIGNOFF PASS, 30 checks, --record)
     - 15.1
     - 0
     - 12.1
     - 0
     - 0
     - 6,709
     - 39,933
   * - r22
     - df2b31d
     - release 1.3: clean checkout, make signoff (both releases) and --release of occ_eco (SIGNOFF PASS, 30 and 31 checks)
     - 15.1
     - 0
     - 12.1
     - 0
     - 0
     - 6,709
     - 39,933

   * - r23
     - f0c73ec
     - release 1.3 rebuilt from commits 837a4db and 569bb19 (both digests match), port slack trace, parasitics of untouched nets, DRC draws over the change's 29 windows (SIGNOFF PASS, 31 checks, on the working build)
     - 15.1
     - 0
     - 12.1
     - 0
     - 0
     - 6,709
     - 39,933
   * - r24
     - 22cb327
     - release 1.3 rebuilt from commits: clean checkout, make signoff (both releases, both digests) and --release of occ_eco (SIGNOFF PASS, 30 and 31 checks), DRC draws over the change's windows
     - 15.1
     - 0
     - 12.1
     - 0
     - 0
     - 6,709
     - 39,933
   * - r25
     - d9e847c
     - four-bank derivative (``occ4``, six SRAMs, 12,576 um2 of them): final layout in the working build, SIGNOFF PASS, 29 checks, every goal met
     - 15.4
     - 0
     - 12.2
     - 0
     - 0
     - 6,815
     - 40,678
   * - r26
     - f23234a
     - release of the four-bank derivative 1.0: clean checkout, make signoff (occ, occ_eco, occ4: SIGNOFF PASS, 30, 31 and 30 checks), then --release and --record of occ4 (SIGNOFF PASS, release); DEF as in r25
     - 15.4
     - 0
     - 12.2
     - 0
     - 0
     - 6,815
     - 40,678
   * - r29
     - 5871d01
     - speed grade closed by the setup ECO before recovery and released (1.0): clean checkout, make signoff over all four configurations (SIGNOFF PASS on each), --release PASS; DRC screen and draws on its layout
     - 16.0
     - 0
     - 12.2
     - 1 gcell
     - 0
     - 6,779
     - 40,855
   * - r32
     - 3fe98dd
     - speed grade synthesized at 833 ps (it had been 888 ps), its main-line layout routed and signed off (``occ_1200_main``); RTL assertions off from scan shift to the core reset
     - 15.2
     - 0
     - 12.6
     - 0 (2 edges over the derated capacity)
     - 0
     - 6,816
     - 41,302
   * - r33
     - 4aa26cd
     - make signoff from a clean clone, one line a step with its log and a closing count: every release rebuilt to its digest, SIGNOFF PASS on occ_eco, occ4_eco and occ_1200 (31, 31 and 30 checks), 17 steps passed and the one listed miss; no layout changed
     -
     -
     -
     -
     -
     -
     -
   * - r31
     - see record
     - compact block (190.08 um slot): floorplan and placement only, three tries of the line buffers' gap and the retire's region
     - -14.7
     - -29.4
     - 26.7
     -
     -
     -
     -
   * - r30
     - b8ca4d7
     - error counters saturate in the main-line RTL; four-bank release 1.1, a metal-only change on 1.0 (63 spares, M2 to M4), signed off on its export; speed grade's change not closed in five attempts; speed grade 1.0 rebuilt from its commit
     - 15.4
     - 0
     - 12.2
     -
     - 0
     - 6,815
     - 40,678
   * - r28
     - 7d20a21
     - speed grade at 833 ps: slack map of the placement, two routed layouts; no sign-off run
     - 5.4
     - 0
     - 12.1
     - 0
     - not run
     - 6,779
     - 40,854
   * - r27
     - 2bc5a86
     - clean checkout, make signoff with the four-bank release rebuilt from f23234a (occ, occ_eco, occ4: SIGNOFF PASS, 30, 31 and 30 checks); DRC screens and 66 recorded draws on both current layouts, all passing
     - 15.1 / 15.4
     - 0
     - 12.1 / 12.2
     - 0
     - 0
     - 6,709 / 6,815
     - 39,933 / 40,678
