Elver-DRE runs
==============
Each row is a run that decided something. The commit is the one whose files the run read; a run on files
between two commits names the nearer one and says so in its record. Each run has a record of the same
number in this folder. ``runs/signoff.csv`` holds the main figures of the last whole sign-off run of
each level and is written by ``signoff run signoff/NAME.toml --record``. Times are in ps, areas in
um2 of placed standard cells. A dash means the stage that gives the figure was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level and target
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - r01
     - before c518476
     - vault_lane, ``make lane-place``
     - placement
     - +162 (clk_core)
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 8,853 (43,204 cells)
   * - r02
     - before c518476
     - elver_dre, ``make top-place``
     - placement
     - -4,960 (vclk0 to 7)
     - -643,804
     - ``-``
     - ``-``
     - ``-``
     - 150,454 with lanes (56,246 cells)
   * - r03
     - c60ec7f
     - elver_dre, ``make bench``
     - bench
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 20 of 25 bench items
   * - r04
     - 6662e89
     - elver_dre, transpose run with the flight order forced open
     - bench
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - fails as intended
   * - r05
     - fa35c1a
     - elver_dre, ``make mutants``
     - mutants
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 27 of 30 and 19 of 20 caught
   * - r06
     - 4a0b5ed
     - vault_lane, ``make lane-cts lane-clocks``
     - clock tree
     - +160 (clk_core), +194 (vclk)
     - 0
     - +6.3 at FF
     - ``-``
     - ``-``
     - 6,478 (40,844 cells)
   * - r07
     - 4a0b5ed
     - elver_dre, ``make top-place``
     - placement
     - +69 (clk_core)
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 132,308 with lanes (72,053 cells)
   * - r08
     - 164c013
     - ``make model``
     - model check
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 14.1 M and 0.45 M states, no error
   * - r09
     - 7932d7b
     - both levels, ``bash .ci/run`` and ``make top-place``
     - lane clock tree, top placement
     - +141.8 (lane vclk after the tree), +49.1 (top clk_core)
     - 0
     - +8.6 at FF (lane)
     - ``-``
     - ``-``
     - 6,469 lane (40,837 cells), 132,307 top with lanes
   * - r10
     - 70cc2a0
     - elver_dre, ``make ci-function``
     - mutants
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 28 of 30 and 19 of 20 caught
   * - r11
     - 01c2f3b to 2112850
     - vault_lane, ``make lane-place`` with scan stitching
     - placement
     - +189.2 (clk_core), +149.2 (vclk)
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 7,553 (53% of the core)
   * - r12
     - 01c2f3b to 71a4249
     - vault_lane, ``make lane-route``
     - global route; detailed route stopped (DRT-0073, then a stalled first pass)
     - +128.7 (clk_core), +84.3 (vclk) at global route
     - 0
     - +2.4 FF before repair
     - 0
     - ``-``
     - 6,830 (45,775 cells)
   * - r13
     - cf7af3a
     - elver_dre, coverage and mutants
     - bench
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 100% lines and branches, 30 of 30 and 19 of 20 mutants
   * - r14
     - 4fab41f to 7b1568d
     - elver_dre, clock tree trials on the lane's clock-tree views
     - clock tree
     - -0.3 (clk_core)
     - -0.3
     - -196.7 SS after repair
     - ``-``
     - ``-``
     - 13,549 (102,666 cells)
   * - r15
     - 71a4249 and bd07ab0
     - vault_lane, route to GDS and views, ``signoff run`` whole
     - sign-off
     - +124.2 (clk_core), +144.2 (vclk), extracted
     - 0
     - +2.1 FF func, -67.2 SS shift (sign-off)
     - 0
     - 4,472 router markers, 18 DRC markers sampled
     - 6,875 (45,524 cells, 58.3%)
   * - r16
     - 2cca4f1 and the versions just before it
     - elver_dre, clock trunk trials on run r14's placement
     - clock tree (groups balanced, before repair)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - groups 527 to 545 ps at SS, 51 delay buffers
   * - r17
     - 2cca4f1 to a4bcb86
     - both levels, ``make`` of the lane and the top through detailed routing
     - top detailed route, stopped after its first pass (DRT-0206)
     - -6.1 (top clk_core at global route, after repair)
     - -6.1
     - -85.7 FF (top, global route)
     - 0
     - 32,031 router markers after the first pass
     - ``-``
   * - r18
     - 57eb2fd
     - elver_dre, ``make -f flow.mk top-route`` from the floorplan
     - global route, stopped during its setup repair
     - -2,162.0 (top clk_core at global route, before repair)
     - -60,958.8
     - -124.8 FF (top, global route)
     - 0
     - ``-``
     - ``-``
   * - r19
     - ebb5977 to 4b0d04f
     - elver_dre, ``make -f flow.mk top-gds`` from the clock tree on r18's placement, then ``signoff run`` whole
     - GDS and whole sign-off run
     - -1,049.6 (top clk_core, extracted, SS)
     - -203,636.9
     - -197.9 FF (top, extracted)
     - 0 at global route
     - 167 router markers after four passes
     - 13,291 um2 of top cells, 91,641 cells; hold buffers 8.34%
   * - r20
     - 4e5d44d and 34972ac
     - elver_dre, ``make -f flow.mk top-image top-gds`` from the placement, then ``signoff run`` whole
     - GDS and whole sign-off run
     - -33.2 (top clk_core, extracted, SS)
     - -1,415.4
     - -222.1 FF (top, extracted)
     - 0 at both global routes
     - 117 router markers after four passes
     - 13,544 um2 of top cells, 92,632 cells; hold buffers 8.18%
   * - r21
     - 10b29df with leaf clusters bounded in ``cts.tcl`` (not landed)
     - elver_dre, clock tree to the first global route on r20's placement, in a scratch folder
     - first global route, stopped during its repair
     - -96.8 (top clk_core at the first global route, SS)
     - -9,046.7
     - -243.5 FF (top, first global route)
     - 0
     - ``-``
     - ``-``
   * - r22
     - aa46f57
     - elver_dre, ``make -f flow.mk top-gds`` from r20's placement
     - GDS (no sign-off run)
     - -38.1 (top clk_core, extracted, SS)
     - -224.2
     - -65.4 SS (top, extracted)
     - 0 at both global routes
     - 120 router markers after four passes
     - 13,882 hold cells in the final netlist
   * - r23
     - 6418e9d
     - elver_dre, clock tree to GDS from r20's placement in a second checkout, then ``signoff run`` whole
     - GDS and whole sign-off run
     - -19.4 (top clk_core, extracted, SS)
     - -19.4
     - -66.4 SS (top, extracted)
     - 0 at both global routes
     - 96 router markers after four passes
     - 13,468 um2 of top cells, 91,604 cells; hold buffers 7.67%
   * - r24
     - 6418e9d with the gate-root feeds laid out after the tree builder in ``cts.tcl`` (not landed)
     - elver_dre, clock tree to the second global route on r20's placement, in a scratch folder
     - second global route
     - +9.7 (top clk_core at the second global route, SS)
     - 0
     - -47.0 FF (top, second global route)
     - 0
     - ``-``
     - ``-``
   * - r25
     - d0ee4fb
     - elver_dre, ``make -f flow.mk top-gds top-route-image`` from r23's detailed route (the change after routing on), then ``signoff run`` whole
     - GDS and whole sign-off run
     - +5.4 (top clk_core, extracted, SS)
     - 0
     - -39.5 SS (top clk_core, extracted); -108.9 SS at the vault inputs
     - 0 at the route after the change
     - 153 router markers after four passes
     - 13,981 um2 of top cells, 98,511 cells; hold buffers 10.86%
   * - r26
     - 5b2d37e
     - vault_lane, floorplan to global route from r15's netlist on two threads, in a build folder of its own
     - global route; the whole lane's detailed route stopped at 7.5 GB in its first pass, on two threads and on one
     - +5.5 (vclk at SS, after the global-route repair)
     - 0
     - +7.0 FF (vclk, global route)
     - 0
     - cut-out of the six register files with their cells: 0 router markers after four passes
     - 6,958 um2, 49,610 cells; hold buffers 9.26%
   * - r27
     - ac16864
     - elver_dre, ``make -f flow.mk run-top-route run-top-final run-top-gds`` from r23's detailed route in a second checkout, then ``signoff run`` whole there
     - GDS and whole sign-off run
     - +6.3 (top clk_core, extracted, SS)
     - 0
     - -38.5 FF on 7 endpoints (top clk_core, extracted); -108.9 SS at the vault inputs
     - 0 (no new global route; the first route's guides)
     - 142 router markers after four passes
     - 13,981 um2 of top cells, 98,511 cells; hold buffers 10.86%
   * - r28 (lane)
     - b257e15 (lane files as 701ef0f)
     - vault_lane, ``make -f flow.mk run-lane-route run-lane-final run-lane-gds run-lane-views`` from r26's global route in a second checkout, then ``signoff run`` whole in the main checkout
     - GDS, views and whole sign-off run
     - -20.1 (vclk at SS, sign-off; 6 vault inputs)
     - -60.9
     - +2.7 FF (func); -9.2 SS in shift on one chain head
     - 0
     - 0 router markers after seven passes; DRC, LVS and IR drop pass
     - 6,894.5 um2, 47,449 cells; hold buffers 9.35%
   * - r28 (top)
     - 59b5364, 76aba2d, bdd2108
     - elver_dre, ``make -f flow.mk top-gds top-route-image`` from the floorplan on the lane of r28, in the main checkout
     - clock tree, not finished: the measuring route stopped twice with overflow, and let through it put the groups 67 to 750 ps late
     - +3.1 (top clk_core at placement, SS)
     - 0
     - ``-``
     - 0 at placement; 6 gcells in the clock-tree stage's route
     - ``-``
     - placement with 3,212 port buffers
   * - r29 (top)
     - 1ddf043
     - elver_dre, ``make -f flow.mk top-gds top-route-image NUM_CORES=10 TOP_HOLD_ECO=0`` from the clock-tree stage on the lane of r28 (placement from the first attempt at 1ddf043's floorplan), then ``signoff run`` whole
     - GDS and whole sign-off run, without the change after routing
     - -29.8 (top clk_core, extracted, SS; 4 endpoints)
     - -54.0
     - -48.5 FF on 1,091 endpoints (clk_core); the vault inputs meet hold
     - 0 (global route; the measuring route with a tenth of M4 to M7 held back)
     - 48 router markers after six passes
     - 13,908 um2 of top cells, 98,472 cells; hold buffers 9.54%
   * - r29 (lane)
     - 1ddf043 with the lane's new stages (landed in the next commit)
     - vault_lane, ``make -f flow.mk lane-eco``, then ``lane-gds lane-views lane-route-image``, in a second checkout, then ``signoff run`` whole there
     - GDS, views and whole sign-off run
     - +8.9 (vclk at SS, sign-off)
     - 0
     - +3.2 FF (func and shift, sign-off)
     - 0 (incremental global route of 25 nets)
     - 0 router markers after eight passes
     - 6,894.4 um2, 47,448 cells; hold buffers 9.34%; SIGNOFF PASS
   * - r30 (top)
     - 94875fd
     - elver_dre, ``make -f flow.mk top-gds top-route-image NUM_CORES=10`` from synthesis on the lane of r29 (views with the scan_in hold checks), the change after routing on, in the main checkout, then ``signoff run`` whole
     - GDS and whole sign-off run
     - -6.9 (top clk_core, extracted, SS; 1 endpoint)
     - -6.9
     - -41.1 FF on 126 endpoints (clk_core, scan links into ingress FIFO entries); the vault inputs meet hold
     - 0 (global route; measuring route 0 after ten extra iterations)
     - 49 router markers after seven passes; DRC passes
     - 14,358 um2 of top cells, 104,403 cells; hold buffers 11.98%
   * - r31 (top)
     - ccab7ce
     - elver_dre, ``make -f flow.mk top-gds top-route-image NUM_CORES=10`` from placement on the lane of r29 (its shift views added), the change after routing on, in the main checkout, then ``signoff run`` whole
     - GDS and whole sign-off run
     - -71.6 (top clk_core, extracted, SS; 20 endpoints)
     - -457.4
     - -11.8 FF on 16 endpoints, -14.6 SS on 2 (clk_core); flat shift hold -29.4 SS (was -136.9)
     - 0 (global route; measuring route on the legalized tree 0 after 13 extra iterations)
     - 3 router markers after seven passes, no short; DRC M4.S.1 at 2 places; LVS passes
     - 14,474 um2 of top cells, 106,016 cells; hold buffers 12.74%
   * - r32 (top)
     - d8cea58
     - elver_dre, ``make -f flow.mk top-gds top-route-image NUM_CORES=10`` from the clock-tree stage on the lane of r29 (wide tree nets split, clock balanced on the mean of SS and FF), the change after routing on, in the main checkout, then ``signoff run`` whole
     - GDS and whole sign-off run
     - -80.4 (top clk_core, extracted, SS; 8 endpoints)
     - -208.6
     - -21.9 FF on 31 endpoints, -15.6 SS on 11 (clk_core); flat func hold -21.95 FF (was -28.80)
     - 0 (global route)
     - 5 router markers after seven passes, one a short; LVS 1 short; DRC M4.AUX.3 and M4.S.1 at 2 places each
     - 14,178 um2 of top cells, 101,594 cells; hold buffers 10.51%
   * - r33 (both)
     - df60466
     - vault_lane and elver_dre, ``make signoff NUM_CORES=5 JOBS=5`` in a clean clone whose build folder was kept (every stage up to date by content, built at earlier commits on four and five threads): both sign-off runs whole, then ``make checks``
     - end to end in 195 min 49 s (exit status 2: both sign-off runs and four checks fail)
     - +13.5 (top clk_core, extracted, SS); lane electrical 1 pin at 0.3297 ns
     - 0 (setup)
     - -25.2 FF on 77 endpoints, -31.1 SS on 16 (top clk_core); flat shift -8.88 FF on 12; every lane row passes
     - ``-`` (stages taken as they stood)
     - top: 15 router markers, 4 shorts; LVS 2 shorted groups; DRC M4.AUX.3 at 4 places; lane clean
     - 14,024.8 um2 of top cells, 100,207 cells; hold buffers 10.20% (top), 9.34% (lane)
   * - r34 (both)
     - 328ae07
     - vault_lane and elver_dre on pinned thread counts, ``make -f flow.mk lane-gds lane-views lane-route-image top-place``, then ``make -f flow.mk top-gds top-route-image`` (tree nets on the default rule; the change after routing estimates the nets it changes and repairs slew with scan_en and test_mode free), in the main checkout, then ``signoff run`` whole on both levels
     - GDS and whole sign-off runs; the lane byte for byte run r29's databases (SIGNOFF PASS again)
     - -48.0 (top clk_core, extracted, SS; 24 endpoints)
     - -230.5
     - met in func at every corner (top); shift FF -0.011 at one port input; flat func FF -15.26, flat shift -30.31 FF
     - 0 (global route)
     - 1 router marker after seven passes; LVS and DRC find nothing
     - 14,146 um2 of top cells, 100,333 cells; hold buffers 9.88% (top)
   * - r35 (both)
     - 534950e
     - vault_lane and elver_dre from an empty build folder on a new machine, ``make lane-gds lane-views lane-route-image``, then ``make top-gds top-route-image`` (decode counts TC in 11 bits; every shift STA session holds the clock gates open and stops on a register without an active clock edge), then ``signoff run`` whole on both levels and the project's checks
     - GDS and whole sign-off runs; lane SIGNOFF PASS (27 checks), top SIGNOFF FAIL (22 passed)
     - -20.2 (top clk_core, extracted, SS; 3 endpoints)
     - -34.3
     - top SS / TT met, FF -2.0 on 3 in both modes; flat func FF -34.37 on 613, flat shift SS -5.90, FF -34.37 (all registers clocked)
     - 0 (global route)
     - top: 1 router marker after seven passes, 2 DRC markers (M4.S.1) at its spot, LVS clean; lane: 0, DRC and LVS clean
     - 14,075 um2 of top cells, 100,497 cells; hold buffers 10.26% (top), 9.34% (lane)
   * - r36 (top)
     - 23313d7
     - elver_dre from its clock-tree stage on run r35's build folder, ``make top-gds top-route-image`` (lanes hung on the latest early-enough trunk net; the change after routing trims the clock groups and lanes on the extraction and takes surplus hold buffers out; a touch-up stage splits a slow clock net, mends hold under 3 ps and routes again), then ``signoff run`` whole on the top and the project's checks, flat timing on joined boundary wires
     - GDS and the top's whole sign-off run: SIGNOFF OPEN, 25 passed, none failed (the lane run r35's)
     - -11.7 (top clk_core, extracted, SS; 3 endpoints)
     - -18.7
     - top met at SS / TT / FF in both modes (+2.8 at FF); flat met in both modes (func FF +2.79, shift FF +2.41, boundary wires joined); hold summary 18 of 18
     - 0 (global route)
     - top: 0 router markers after the touch-up route, DRC and LVS clean
     - 13,984 um2 of top cells, 99,244 cells; hold buffers 9.72% (top)
