The top rebuilt from its clock tree: short lane chains, a clock trim and surplus hold buffers out after routing, a touch-up route; flat timing on joined boundary wires
==========================================================================================================================================================

Commit 23313d7, main checkout, on run r35's build folder: the lane and the top's synthesis,
floorplan, grid and placement as run r35 left them (their stage hashes unchanged), then
``make top-gds top-route-image`` from the top's clock-tree stage, ``signoff run
signoff/elver_dre.toml -j 8 --record`` and the project's checks. The lane is run r35's (its
sign-off run of record stays run r35's, SIGNOFF PASS).

Why
---

Run r35's layout missed figures that run r34 met or stated: the top's hold at FF in its sign-off
run (-2.0 ps on 3 endpoints), its hold-buffer share (10.26%), DRC (two M4.S.1 markers), flat func
hold at FF (-34.37 ps on 613 endpoints), the lanes' core edges against the top's boundary
registers at FF (-0.5 to +43.5 ps), and clk_core insertion at SS (662.3 ps for the top's registers,
673.0 ps through the lanes).

What was found
--------------

Probe sessions on run r35's databases and extractions (scratch scripts, not kept):

* **The lanes' delay chains.** The clock-tree stage hung each lane's clock pin on the nearest trunk
  net that was early enough, so lanes 0 and 4 took ``clk_trunk_0_2`` (118.6 ps at SS) and needed 22
  BUFx2 delay buffers, lanes 1 and 5 ten, lanes 2 and 6 seven, while lanes 3 and 7, which no trunk
  net reaches in time, had none and set the groups' aim 45 ps above the groups' own latest mean. A
  chain of small buffers is all cell delay and speeds up from SS to FF more than the trunk's wires:
  the lanes' core edges stood +27.7 to +43.5 ps ahead of the top's boundary registers at FF for the
  chained lanes, -0.5 and -0.4 ps for lanes 3 and 7, the spread growing with the chain's length.
* **The groups after routing.** On the first detailed route's extraction the sixteen clock groups
  came 20 to 43 ps later at SS than the clock-tree stage's estimates (placement plus its measuring
  global route), the spine's middle the latest (leaf roots 4 and 5, 656.6 and 655.1 ps), so the
  top's registers reached 662.3 ps at SS. That extraction gave every group's mean within 3 ps of
  the final extraction's.
* **Flat timing's boundary wires.** Flat timing read each lane copy's SPEF under its instance path
  and then the top's, and the timer kept one network per driver: a lane output kept the lane's stub
  and lost the top's wire and loads (``u_lane0/hold12356`` drove ``u_crossbar.drain[0]`` with
  11.5 ps and no wire delay, against 19.7 ps into 5 fF alone), and the lane's clock pin lost its
  56 um stub behind the pin (the first tree buffer read 13.7 ps flat against 21.8 ps in the lane's
  own session). The lanes' registers came about 8 ps early at FF and lane-to-top data up to 24 ps
  early, so flat timing read the lane-to-drain hold paths about 30 ps short. Measured again on run
  r35's final databases with the joined wires below, flat func hold at FF is -4.55 ps on 9
  endpoints, not -34.37 ps on 613.
* **The lane's timing views** carry one arc for each output, the latest path (its clock-to-output
  at FF reads 201.6 ps into 1.44 fF), so the top's own timing reads hold from a lane output later
  than the lane's fastest path (193.9 ps into 5 fF in the lane's own session). That is the views'
  form (``write_timing_model`` of this OpenSTA writes no early arc); it stands as a listed weakness.

Changes
-------

* ``flow/scripts/lane_taps.tcl``: each lane's pin takes the trunk net that lands latest while still
  early enough (within 110 um), the mark being the later of the groups' latest mean less the
  core-edge time and the latest lane's earliest landing, less 20 ps; a lane that no net serves in
  time takes the nearest net within 5 ps of its earliest landing. Lanes 0 and 4 now hang on
  ``clk_trunk_2_0_1`` (landing 405.3 ps at SS), 1 and 5 on ``clk_trunk_1_0_2`` (377.8 ps, 105.5
  um), 2 and 6 on ``clk_trunk_2_2_1`` (405.6 ps), and 3 and 7 on ``clk_trunk_2_3_1`` (437.5 ps,
  101.1 um instead of 147.3 um from ``clk_trunk_1_1_3``).
* ``flow/elver_dre/clock_trim.tcl``, sourced by the change after routing: on the first detailed
  route's extraction, each group and each lane is brought to one aim (the latest of what each can
  reach with its delay buffers out) by taking buffers out of or putting them into its chain.
* ``flow/elver_dre/hold_surplus.tcl``, sourced by the change after routing after its hold repair:
  hold buffers between two of the top's own registers whose functional hold slack through them,
  over SS and FF, is at least their own SS delay plus 10 ps come out, one per chain and round, four
  rounds.
* ``flow/elver_dre/touch.tcl``, a new stage ``6_touch`` between the change after routing and the
  final stage: each clock net whose clock pins see more than 75 ps of slew at SS split in two by a
  copy of its driver, BUFx2 cells in front of register pins with less than 3 ps of hold, then the
  design routed again on its guides in up to eleven passes.
* ``scripts/spef_boundary.py`` and ``scripts/flat_timing.*``: one joined network for each net
  across a lane pin (the top's wires and each lane's stub, joined at the pin, under the top's net),
  read last; every load must now be in its driver's network.
* ``scripts/area_report.tcl`` counts the touch-up's ``touch_hold_<n>`` cells as hold buffers.

The checks on bad input
-----------------------

* ``spef_boundary.py`` on a lane SPEF whose port net reaches two ports stops: "lane net x reaches
  2 ports (a_out, b_out); a net through the lane cannot be joined" (exit 1); with one port it writes
  the joined net.
* Flat timing with a boundary SPEF from which the net of ``u_lane0/hold12356`` was taken out (run
  r35's databases, func at FF) stops before timing: "1 loads have no parasitics, for example
  u_crossbar.drain\[0\]$_DFF_P_/D (missing from the parasitics of u_lane0/hold12356/Y)".
* The touch-up stage's first two attempts stopped: on a marker net name whose backslashes a Tcl
  list had dropped, and, routing only the changed and marker nets with every other wire kept, on
  "checkConnectivity break, net lock_rsp_hold" and a segmentation fault in the detailed router. The
  stage now routes the whole design again on its guides.
* The third attempt (hold mending and the whole route, no clock split) routed to 0 markers; its
  sign-off run (``signoff run signoff/elver_dre.toml -j 8 --record``, 52 min) ended in SIGNOFF FAIL
  with 24 checks passed, drc, routing, lvs and levels among them, power 509.1 mW, setup -8.5 ps at
  SS on 5 endpoints, hold met in both modes at every corner, slew over at 4 pins at SS; it failed
  clocks on the clock slew at TT, 73.69 ps against 60 at 5 of 16,115 register clock pins, on one
  leaf net of leaf root 0 that also clocks the descriptor RAM (run r35 met it). On the change's
  route that net read 132.3 ps at SS. The fourth attempt splits it.

The top
-------

.. list-table::
   :header-rows: 1

   * - stage
     - run r36
     - run r35
   * - clock tree
     - 411 s; pins aimed at 414.8 ps at SS (the latest lane's earliest landing, 434.8 ps, less 20);
       groups aimed at 505.6 ps (mean of SS and FF), the lanes 3 and 7 setting it
     - 469 s; pins aimed at 373.7 ps; groups aimed at 514.4 ps
   * - balance
     - 315 s; 24 lane delay buffers in three rounds; lanes' core edges -9.3 to +2.3 ps on the mean
       of SS and FF (placement estimates), each within -16.7 to +9.8 ps at either corner; 12,755
       hold buffers (RSZ-0064 at the end)
     - 390 s; 11,405 hold buffers
   * - shift
     - 118 s; 5,347 hold buffers
     - 124 s; 4,777
   * - global route
     - 419 s; no overflow after extra iterations; setup -2.8 ps at SS on 2 endpoints, hold -35.8 ps
       at FF on 475
     - 513 s; no overflow; setup +22.4 ps, hold -43.0 ps on 536
   * - first detailed route (one pass)
     - 469 s
     - 521 s
   * - change after routing, repair session, on the extraction
     - before: setup -39.5 ps at SS on 97 endpoints, hold -40.7 ps at FF on 1,709; clock trim to an
       aim of 506.7 ps set by leaf root 4 with its one delay buffer out (17 group buffers out, one
       in; 8 lane buffers out); 589 slew buffers; 748 hold buffers; 1,414 surplus hold buffers out
       of 14,884 candidates (103.1 um2); no pin left to mend; 2,531 new cells
     - before: setup -46.5 ps on 10, hold -53.1 ps on 1,478; 564 slew buffers, 1,839 hold buffers
   * - the change's detailed route (seven passes)
     - 1,452 s with the repair session; 14 markers after the seventh pass (four shorts, spacing and
       cut spacing at destination multiplexers 0 and 1 and ingress FIFOs 3 and 5)
     - 1,679 s; 1 after the seventh
   * - touch-up (new; fourth attempt)
     - 1,438 s; before: setup -8.6 ps, hold -2.3 ps; one clock net over 75 ps at SS (leaf root 0's
       ``clknet_leaf_42``, 132.3 ps) split, 10 of its 19 loads to a copy of its driver; 12 register SI
       pins under 3 ps of hold got a BUFx2 each (the worst -7.91 ps at the descriptor queue's
       ``in_word[182]``, after the split); the whole design routed again on its guides: 0 markers
       after the eighth pass
     - ``-``
   * - final stage, extracted
     - 202 s; setup -11.7 ps at SS on 3 endpoints; hold +17.2 / +10.1 / +2.8 ps at SS / TT / FF;
       2 pins over the slew limit at SS
     - setup -20.2 ps on 3; hold +14.8 / +7.3 / -2.0 ps

The touch-up stage's first, second and third attempts are described above; the figures are the
fourth attempt's. The top's stages from clock tree to GDS took 4,843 s (1 h 21 min) of stage time.

Sign-off run of the top
-----------------------

``signoff run signoff/elver_dre.toml -j 8 --record`` (52 min) on the fourth attempt's GDS, with
the pending rows of routing and DRC taken out before it: **SIGNOFF OPEN, 25 checks passed, none
failed**; open: size, ir, slack, electrical.

* slack: setup -11.7 ps at SS on 3 endpoints, from ``u_crossbar.select[43]`` through destination
  multiplexer 5 to its ``dst_data[30]`` (run r35: -20.2 ps on 3), met at TT and FF; hold met at SS,
  TT and FF in func and in shift (worst +2.8 ps, at FF).
* electrical: slew over 0.32 ns at 2 pins at SS in both modes (0.338 ns at destination multiplexer
  1's ``_0894_`` A pin, 0.321 ns at a placement buffer's input); met at TT and FF (run r35: 18 / 8 /
  13 pins).
* clocks passes 13 of 13, the clock slew at TT among them (the third attempt's 73.7 ps is gone).
* routing passes (0 markers); drc passes in 390 of the die's 1,950 windows; LVS passes.
* levels passes (the lane's run r35 sign-off run judged its GDS); power 509.2 mW, each lane counted
  at the 57.04 mW of its own run.
* ir: 2.49% on VDD and 2.50% on VSS against 1.5%, as in runs r29 to r35; size: 66,753 cells.


The project's checks
--------------------

Run on run r36's final databases, the lane's being run r35's: ``make clocks-final``,
``scripts/flat_timing.sh`` (two sessions at a time), ``make hold-summary``, ``make area-report`` and
``python3 scripts/scan_shift.py elver_dre``. Not run again, since their inputs did not change: the
four-state simulation and the writer proof (RTL and netlists of run r35), the floorplan and scan
checks (placement of run r35) and the lane's scan shift.

.. list-table::
   :header-rows: 1

   * - check
     - run r35 (as recorded)
     - run r35's databases, flat wires joined
     - run r36
   * - top's registers, clk_core insertion at SS (595 allowed)
     - 662.3 ps, skew 61.4 ps
     - ``-``
     - 624.2 ps, skew 48.9 ps
   * - clk_core through the lanes at SS / FF
     - 673.0 / 473.1 ps
     - ``-``
     - 645.6 / 436.6 ps (skew 70.3 / 36.2 ps)
   * - lanes' core edges against the top's boundary registers, SS / FF (10 ps allowed)
     - -4.9 to +13.2 / -0.5 to +43.5 ps (two / six lanes over)
     - ``-``
     - -21.4 to +0.9 / -1.6 to +14.0 ps (six / one over)
   * - flat func setup at SS
     - -20.16 ps on 3
     - -20.16 ps on 3
     - -11.72 ps on 3
   * - flat func hold at SS / TT / FF
     - +14.83 / +2.67 / -34.37 ps on 613
     - +14.83 / +7.34 / -4.55 ps on 9
     - +17.24 / +10.11 / +2.79 ps
   * - flat shift hold at SS / TT / FF
     - -5.90 on 1 / +2.67 / -34.37 ps on 526
     - -38.40 on 25 / +7.34 / -4.55 ps on 9
     - +13.69 / +10.11 / +2.41 ps
   * - hold summary
     - 5 of 18 rows fail
     - ``-``
     - 18 of 18 pass
   * - top's hold buffers (under 10%)
     - 10.26%, 19,807 buffers, 1,443.9 um2
     - ``-``
     - 9.72%, 18,639 buffers, 1,358.8 um2
   * - top's cells, SLVT share of cells
     - 100,497, 13.04%
     - ``-``
     - 99,244, 13.11%
   * - top's scan shift
     - 68 of 68 chains
     - ``-``
     - 68 of 68 chains, longest 5,341 flops, 5,405 cycles (1,761 s)

With the joined wires, run r35's shift hold at SS missed at 25 APB output ports by up to 38.40 ps
(``apb_pslverr`` the worst): the shift constraints count those ports' budget from the scan clock's
mean arrival, which the path report shows at a lane register (``u_lane2`` ``rd_skid_addr[16]``,
804.1 ps at SS). Why the joined wires move it that far was not probed. On run r36 the same ports
meet it (+13.69 ps is the worst shift hold at SS).
The lane's rows of the hold summary are run r35's lane as before (+23.81 / +11.00 / +2.44 ps in
func, +17.03 / +11.00 / +2.44 ps in shift); the lane's area report still fails its 8% (9.34%).

What it decided
---------------

* The lanes' delay chains were the cause of the lane boundaries' spread at FF: with each lane
  hung on the latest early-enough trunk net and the chains trimmed on the extraction, the
  boundaries at FF stand within -1.6 to +14.0 ps (run r35: up to +43.5 ps), and the lanes run
  late at SS instead (-21.4 ps), where the trim cut each chain from the pin's end.
* Trimming the groups on the first detailed route's extraction brought the top's registers to
  624.2 ps at SS (run r35: 662.3 ps) and clk_core through the lanes to 645.6 ps (673.0 ps); the
  595 ps limit is still missed.
* Surplus hold buffers between the top's own registers can come out on functional timing alone:
  1,414 went, shift hold stayed met in the sign-off run, and the top's share fell to 9.72%.
* Flat timing's lane-to-drain hold misses were mostly its own: with the boundary wires joined,
  run r35 read -4.55 ps on 9 endpoints and run r36 meets hold everywhere.
* A touch-up route of the whole design on its guides cleared the change after routing's 14
  markers to 0; a route that keeps the other nets' wires does not run on this top.
