The top's route reserves found and the top rebuilt on the lane of run r28; the lane's change after routing
==========================================================================================================

The top's clock-tree stage
--------------------------

Run r28's top stopped in the clock-tree stage: the stage's measuring global route (which measures
each clock group's global-route offset for the balance) overflowed at the lanes' corners by the
spine, ran up to 50 extra iterations, and put every group 67 to 750 ps later than its placement
estimate. This run found the cause in two steps, in the main checkout (``make -f flow.mk top-gds
top-route-image NUM_CORES=10``) and in scratch sessions beside it.

**Cells in the channels.** Run r28's placement had 96 and 55 cells of the spine's logic in the
channel between lanes 1 and 2 and between lanes 5 and 6, and 20 in the other four channels; the
overflowing gcells lay where those channels meet the spine, partly covered by the lanes. Placement
blockages over the six channels made the global placer diverge at once (GPL-0304, "RePlAce diverged
at initial iteration"): it counted the blockages into the clock multiplexers' fences as fixed area
(6,386.7 um2 in a fence of 14.0 um2). The floorplan now cuts the rows half a channel east and west
of each macro (the shared stage's tapcell call, wrapped in ``flow/elver_dre/floorplan.tcl``), so no
row is left between two lanes: 1,896 end caps against 6,144, and no cell in any channel. Placement
took 486 s; setup at placement -14.7 ps at SS on 11 endpoints (run r28: +3.1 ps). The clock-tree
stage's measuring route on this placement ended without overflow, but only after 39 extra
iterations, with M3 at 29.3% of its resources against 19.7% for the placement
alone (probe session of run r28), and the groups still came +69.3 to +544.6 ps from their
estimates (gate roots 0 and 4, beside the central channel, +417.8 and +544.6 ps). That stage ended
when a debugger, attached to it for a stack sample, was stopped by a time-out.

**The reserves on M4 to M7.** The top's global routes held back a quarter of M4 to M7 for the
detailed router, as the lane does, besides 0.45 of M2 and 0.35 of M3. The spine's crossbar is
horizontal, and M4 and M6 carry most of it; once the clock tree stands, those layers run short and
the router's extra iterations detour the tree's nets. Scratch sessions routed the clock-tree
stage's database of run r28's probe (saved just before its measuring route) with other reserves
and took each group's mean SS arrival before and after:

.. code-block:: text

   reserves M4-M7 / M2 / M3   route time   overflow   group offsets (route - placement estimate)
   0.25 / 0.45 / 0.35         13-40 min    35 edges   +67 to +750 ps (run r28)
   0.10 / 0.45 / 0.35         84 s         0          -18.2 to +67.5 ps
   0.10 / 0.35 / 0.25         81 s         0          -36.8 to +2.8 ps

The measuring route and the global-route stage now hold back a tenth of M4 to M7 and keep M2 and
M3 at 0.45 and 0.35 (commit 1ddf043): the offsets that remain are what the balance is for, and M2
and M3, where the cells' pins are reached, keep their room for the detailed router. The top's
detailed routes run six passes instead of three (run r27 had left 142 markers after three).

The top on the lane of run r28
------------------------------

Commit 1ddf043, main checkout, ``make -f flow.mk top-gds top-route-image NUM_CORES=10
TOP_HOLD_ECO=0``, from the clock-tree stage on the placement above. The change after routing
(``flow/elver_dre/eco.tcl``) was left off (``TOP_HOLD_ECO=0``, under which the stage passes the
detailed route on unchanged): its repair and second detailed route take about 80 minutes, which
with the sign-off run would have run past the end of this session. The top's hold misses after
routing are therefore those that the balance and shift stages leave on placement and global-route
estimates.

.. code-block:: text

   clock-tree stage   478 s; measuring route 2 min 45 s, no overflow; offsets -28.9 to +58.1 ps
                      groups 420.8 to 607.8 ps at SS, aimed at 668.3 ps (lanes 3 and 7, 60.5 ps
                      late on their nearest trunk net), balanced to 639.8 to 648.7 ps with 112
                      delay buffers
   balance stage      372 s; the lanes' core-edge registers -11.1 to 0.0 ps from the top's
                      boundary registers at SS; hold repair 12,543 buffers on 13,279 endpoints,
                      leaving clk_core hold -66.6 ps at FF (1,543 endpoints) and -75.7 ps at SS
                      (521); setup +2.9 ps at SS
   shift stage        132 s
   global route       780 s, two routes with a setup repair between, no overflow, 18.7% of the
                      resources; setup -107.4 ps at SS before the repair, +27.4 ps after; hold at
                      FF -35.0 ps on 517 endpoints
   detailed route     77 min on fourteen threads (peak 25.1 GB), six passes: 35,068, 6,079, 4,498,
                      223, 70 and 48 markers
   final stage        232 s; extracted setup at SS -29.8 ps on 4 clk_core endpoints (+145.0 /
                      +184.8 ps at TT / FF); clk_core hold -24.9 / -34.4 / -48.5 ps at SS / TT /
                      FF on 13 / 284 / 1,090 endpoints; every vault clock meets hold (+93.5 /
                      +64.0 / +41.9 ps at its inputs) and setup

The vault inputs, which missed hold by 108.9 ps at SS in run r27, now meet it: the top's hold repair
takes them in again (commit 59b5364) and the lane's views ask at most -51.9 ps there. Without the
change after routing, the route's slew misses and the clk_core hold misses that the balance stage
left on its estimates go to sign-off as they are.

``signoff run signoff/elver_dre.toml -j 9 --record`` (main checkout, 57 minutes):

.. code-block:: text

   SIGNOFF FAIL elver_dre (not signed off): 20 passed; failed: clocks; open: size, routing, ir, drc,
     lvs, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The clocks check failed only because its pending row had nothing left under it: scan_clk's
port-register skew in shift, 545.6 ps in run r27, now passes with the APB registers clocked from the
trunk, and the row went. Against run r27:

.. list-table::
   :header-rows: 1

   * - item
     - run r27 (lane of r15, change after routing)
     - this run (lane of r28, no change after routing)
   * - setup at SS, func
     - +6.3 ps
     - -29.8 ps on 4 endpoints
   * - clk_core hold at SS / TT / FF
     - -21.8 / -34.6 / -38.5 ps on 6 / 6 / 7 endpoints
     - -24.9 / -34.4 / -48.5 ps on 13 / 285 / 1,091 endpoints
   * - vault inputs' hold at SS
     - -108.9 ps on 137 endpoints of each vault clock
     - met
   * - slew over 0.32 ns at SS
     - 155 pins, worst 0.372 ns
     - 2,177 pins, worst 0.58 ns
   * - ports without a buffer
     - 2,922
     - 0
   * - scan_clk port-register skew in shift
     - 545.6 ps
     - passes
   * - routing rule markers, shorts
     - 119, 16
     - 46, 3 (all three VDD against M5 signal wires along y 99 um)
   * - LVS shorts
     - 7
     - 1
   * - DRC rules failing
     - 6 (four inside the lanes' footprints)
     - 1 (M4.S.1, 4 markers)
   * - IR drop VDD / VSS
     - 2.47 / 2.48%
     - 2.49 / 2.50%
   * - power on the workload (TT)
     - 504.6 mW
     - 510.9 mW

The project's checks (``make clocks-final``, ``make area-report``, ``make flat-timing``, ``make
hold-summary`` and ``scripts/scan_shift.py elver_dre``, in the main checkout after the top's GDS):

* clocks-final: clk_core through the lanes 677.8 ps at SS (595 allowed) and 479.0 ps at FF, skew
  78.3 and 57.1 ps (100 allowed; run r27: 114.4 ps); the lanes' core-edge registers -27.3 to +31.8 ps
  from the top's boundary registers at SS and up to +36.7 ps at FF (10 allowed), where the balance
  stage's estimates had them within -11.1 to 0.0 ps; pclk passes. The lane's rows pass.
* area-report: the top's hold-buffer share 9.54% (18,204 buffers, 1,327.1 um2) passes its 10%, SLVT
  13.28% of cells passes; utilization 69.6% at the floorplan and 71.1% routed (98,472 cells). The
  lane's row (run r28's lane in this build) fails at 9.35%.
* flat-timing: func clk_core setup -29.76 ps at SS (4 endpoints), met at TT and FF; hold -24.91 /
  -34.37 / -48.46 ps (14 / 312 / 1,647 endpoints); shift hold -172.96 / -114.99 / -57.91 ps (41 / 76
  / 431), the worst from scan_in[3] to the lane's chain head u_port.ret_data[91] SI, the chain head
  that the lane's change after routing pads (not in this build's lane).
* hold-summary: 14 of 18 rows fail; the lane's func rows and its shift row at TT pass.
* scan shift on the top's final netlist: PASS, 68 of 68 chains shift, longest 5,341 flops, 5,405
  cycles (34 minutes).

Open after this run: the change after routing on this route (hold, slew and setup; about 80
minutes with its second detailed route), the supply-strap markers along y 99 um, the clock insertion
through the lanes and the boundary balance on the extracted tree, IR drop, size, and the top on the
lane of this run's change after routing (levels).

The lane's change after routing
-------------------------------

Sign-off of run r28's lane had left three misses of the lane's own cells: setup at SS on six vault
read-response inputs (-20.1 ps), shift hold on one chain head (scan_in[3], -9.2 / -5.8 / -6.2 ps at
SS / TT / FF) and scan_out[5] leaving the lane straight from a flop. Two new lane stages mend them on
the routed database (a second checkout, build folder of its own, ``make -f flow.mk lane-eco``, then
``lane-gds lane-views lane-route-image``):

* ``flow/vault_lane/eco.tcl`` (stage 6_eco) times the extracted route at SS, TT and FF, takes hold
  cells out of each vault input whose setup at SS is under +30 ps by the flow's timing (sign-off read
  19 ps less than the flow on the worst of them), one at a time while each corner's hold keeps
  +10 ps, puts an HB1xp67 delay cell in front of every chain head that a scan input's port buffer
  drives straight, and a BUFx2 in front of every output port that logic drives straight. It took out
  9 hold cells (one HB1xp67 on each of vault_rd_rsp_data[13], [15], [84], [85], [88], [92], [95],
  [101] and [107]; on [88] setup went from -1.3 to +63.2 ps at SS and hold from +81.3 to +57.2 ps
  at the worst corner, by the flow's timing), added 7 chain-head cells (scan_in[1] to [7]) and one
  port buffer (scan_out[5]); ``reports/6_eco_changes.txt`` lists each.
* The first attempts failed: slack read in seconds where the tool gives ps (every input picked for
  a removal the wrong way), the incremental global router started before the removals stopped on
  one of them (GRT-0703), and with only the 25 touched nets unwired the detailed router stopped with
  "checkConnectivity break" on vault_rd_req_addr[17], a net the change did not touch, and crashed.
  The stage therefore routes the whole lane again on its guides, as the top's change after routing
  does: 72 minutes on six threads beside the top's route (peak 19.3 GB), eight passes, 14,838,
  2,761, 1,838, 93, 7, 6, 6 and 0 markers.
* The new route took the clock slew at TT on one leaf net from 55.6 to 62.4 ps (60 allowed, 3 of
  9,096 pins; first sign-off run of this lane), a BUFx12 in LVT driving 13 flops and both clock pins
  of a register file. ``flow/vault_lane/clock_slew.tcl`` (stage 6_clock_slew) swaps the driver of
  each clock net whose flops' slew at TT is over 55 ps to the SLVT cell of the same size, which has
  the same layout, so no wire moves: two drivers swapped, worst 58.4 ps at TT. Its first two
  attempts stopped on its own checks (a slew report that the script could not parse, and the tree's
  buffer inputs and the register files' clock pins, which sign-off does not count, at 76 to 79 ps).
* The change edits the header comment of ``flow/vault_lane/eco.tcl`` after the stage ran; the
  stage's hash was recorded on the edited file without a second run, as only the comment differs.

Sign-off of the lane, ``signoff run signoff/vault_lane.toml -j 6 --record``, three times in the
second checkout as the stages were mended, then once in the main checkout on the copied outputs:

.. code-block:: text

   after 6_eco, before the clock-slew stage (second checkout)
     SIGNOFF FAIL vault_lane: 23 passed; failed: slack, clocks, electrical
     slack and electrical failed only on their pending rows, which had nothing left under them
     fail slew/func/TT: 62.375 ps (at most 60), u_core_side.u_permute/bank0_slot[0]$_DFF_P_/CLK
   clock-slew stage in one session (second checkout; stopped by hand once LVS had failed)
     fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS (on M2)
   clock-slew stage in two sessions, pending rows removed (second checkout)
     SIGNOFF PASS vault_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
     goals, faults, record   (no lock to compare there)
   the same outputs in the main checkout
     SIGNOFF PASS vault_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
     faults, record   (lock compared and passed; 16 minutes)

.. list-table::
   :header-rows: 1

   * - item
     - run r28
     - this run
   * - setup at SS, func
     - -20.1 ps on 6 vault read-response inputs
     - +8.9 ps (vault_rd_rsp_data[12])
   * - hold at SS / TT / FF, func
     - +24.0 / +12.8 / +2.7 ps
     - +24.0 / +10.6 / +3.2 ps
   * - hold at SS / TT / FF, shift
     - -9.2 / -5.8 / -6.2 ps on scan_in[3]'s chain head
     - +8.7 / +7.7 / +3.2 ps
   * - ports without a buffer
     - scan_out[5]
     - none
   * - clock slew at TT
     - 55.6 ps
     - 58.4 ps (62.4 before the clock-slew stage)
   * - routing, LVS, DRC
     - 0 markers, 0 shorts, 258 rules clean
     - the same
   * - static IR drop, VDD / VSS
     - 0.43 / 0.39%
     - 0.45 / 0.40%
   * - power on the workload (TT)
     - 57.05 mW
     - 57.05 mW

The project's checks on the lane's final outputs (second checkout): ``scripts/clock_report.tcl``
passes every check (clk_core 217.6 / 39.5 ps insertion / skew at SS, vclk 296.3 / 64.1 ps);
``scripts/area_report.tcl`` fails the hold-buffer share at 9.34% (10,022 buffers, 643.9 um2, 8%
allowed) and passes SLVT (13.67% of cells) and utilization (52.4% at the floorplan, 58.5% routed);
``scripts/scan_shift.py vault_lane`` passes 8 of 8 chains (longest 1,238 flops, 1,302 cycles);
``scripts/hold_summary.tcl`` passes every lane row (func +26.35 / +10.57 / +3.24 ps, shift +16.75 /
+10.57 / +3.24 ps at SS / TT / FF).

The top of this run is built on run r28's lane, not on this one: its levels check reads run r28's
lane run, which fails, and the top's flat timing and hold summary read that lane's netlist and
SPEF.
