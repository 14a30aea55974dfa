The lane of the lane study routed and signed off, and the top rebuilt on it
===========================================================================

The lane
--------

The lane went from run r26's global route (commit 701ef0f, whose lane files commit b257e15 still
held) through the route, final, GDS, views and picture stages (``make -f flow.mk run-lane-route``,
``run-lane-final``, ``run-lane-gds``, ``run-lane-views``, ``run-lane-route-image``) in a second
checkout with a build folder of its own; its outputs were then copied into the main build and each
stage's hash recorded there. Commits 59b5364 and later change ``flow/scripts/shift.tcl`` and
``flow/scripts/kit.tcl``, inputs of the lane's stages, in branches that only the top takes (the
clock-gate case analysis, which the lane already had, and the top's vault-input exception), so
the lane's hashes were recorded again on those files without a rerun.

The detailed router, pinned to ten threads, ran seven passes in 46 minutes (peak 19.8 GB), beside
the top's early stages on four threads:

.. code-block:: text

   pass 0 14,862   pass 1 2,608   pass 2 1,578   pass 3 67   pass 4 4   pass 5 4   pass 6 0 markers

Run r15's route of the lane, with the register files lying and their pins on one M4 track, had
stopped at 4,471 markers after eight passes.

.. code-block:: text

   final stage, extracted       setup clk_core / vclk      hold clk_core / vclk
   SS                           +104.4 / -1.3 ps (1)       +24.0 / +25.2 ps
   TT                           +203.6 / +207.1 ps         +12.8 / +9.6 ps
   FF                           +250.6 / +294.1 ps         +6.7 / +2.7 ps

``signoff run signoff/vault_lane.toml -j 6 --record`` (main checkout, 15 minutes):

.. code-block:: text

   SIGNOFF FAIL vault_lane (not signed off): 21 passed; failed: routing, ir, drc, lvs; open: slack,
     electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   fail pending/*: nothing fails under the pending row vault_lane:lvs: remove the row
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[5]
   fail setup/func/SS: -0.02012 ns (at least 0), vault_rd_rsp_data[88] to u_vault_side/u_port.ret_data[88]$_DFF_P_/D; 6 of 18696 endpoints miss
   fail hold/shift/SS: -0.009157 ns (at least 0), scan_in[3] to u_vault_side/u_port.ret_data[91]$_DFF_P_/SI; 1 of 10161 endpoints miss

Routing, LVS, DRC and IR drop now pass, and failed only because their pending rows had nothing
left under them; the rows went. The sign-off run's figures:

.. list-table::
   :header-rows: 1

   * - item
     - run r15
     - this run
   * - routing rule markers, shorts
     - 4,472 router markers
     - 0, 0
   * - LVS
     - 48 shorts
     - 0 shorts, 0 of 48,198 nets open, 0 of 733 port labels missing
   * - DRC
     - 18 markers in 36 windows
     - 258 rules run, none fails
   * - static IR drop, VDD / VSS
     - 0.54% / 11.1%
     - 0.43% / 0.39% (0.5% allowed)
   * - setup at SS, func
     - +124.2 ps
     - -20.1 ps on 6 vault read-response inputs
   * - shift hold at SS / TT / FF
     - -67.2 ps at SS
     - -9.2 / -5.8 / -6.2 ps on one chain head
   * - func hold at FF
     - +2.1 ps
     - +2.7 ps
   * - slew and capacitance
     - pass
     - pass (worst slew 0.312 ns at SS against 0.32)
   * - ports without a buffer
     - 9 scan inputs
     - scan_out[5]
   * - power on the workload (TT)
     - 56.6 mW
     - 57.05 mW

The setup miss runs from a vault read-response input through twelve hold cells and the port
buffer (563 ps at SS) into the port register: the input budget of 600 ps from the vault clock's
mean arrival and those pads, which the vault-input hold budget from the vclk pin asks at FF, leave
too little of the 1,250 ps period at SS. The shift hold miss is a chain head whose port budget
counts from the scan clock's mean arrival, 262 ps at SS, while its register is clocked through
the vault multiplexer at 348 ps.

The project's checks on the lane
--------------------------------

* ``scripts/scan_shift.py vault_lane``: PASS, 8 of 8 chains shift, longest 1,238 flops, 1,302
  cycles.
* ``scripts/clock_report.tcl`` on the final database (as ``make clocks-final`` runs it): every
  check passes; clk_core 225.0 / 46.8 ps insertion / skew at SS, vclk 297.9 / 64.9 ps.
* ``scripts/area_report.tcl`` (as ``make area-report`` runs it for the lane): hold-buffer share
  9.35% (10,031 buffers, 644.5 um2) fails the 8% limit; SLVT 13.66% of cells passes; utilization
  52.4% at the floorplan and 58.5% routed (47,449 cells).
* ``scripts/hold_summary.tcl`` for the lane's rows (as ``make hold-summary`` runs it): func
  +24.01 / +9.58 / +2.71 ps at SS / TT / FF pass. Shift first read -65.13 / -42.95 / -32.07 ps,
  where sign-off read -9.2 / -5.8 / -6.2 ps: the script held the clock gates' SE at 1, which left
  the gated registers untimed and out of the scan clock's mean arrival. With the gates opened as
  the flow's shift stage opens them, it reads -1.21 / +0.27 / -1.23 ps on the same chain head
  (sign-off's mean arrival is 8 ps earlier than the script's).

Still open at the lane: the six vault inputs' setup, the chain head's shift hold, the unbuffered
scan_out[5] and the hold-buffer share. The vault inputs are padded beyond what their hold budget
asks: timed on the final database with its SPEF (a scratch session), the path from
vault_rd_rsp_data[88] keeps +81.3 ps of hold at FF and +136.7 ps at TT against the budget from the
vclk pin, so a change after routing that takes some of its twelve hold cells out would give back
the setup it misses. That change, and a buffer on scan_out[5], were not tried here, since the top
of this run is built on these views.

The top on this lane
--------------------

The top was to be rebuilt from its floorplan on these views in the main checkout (``make -f
flow.mk top-gds top-route-image``), with four changes to its flow (commit 59b5364): a buffer in
front of every output port as well as every input (sign-off had counted 2,922 of the 3,280 ports
without one in run r27), the pclk multiplexer's test input fed from the nearest trunk tap through
repeaters and an AND2 with test_mode (so that in shift the APB registers are clocked with the core
registers: scan_clk's port-register skew was 545.6 ps in run r27), the shift stage holding every
clock gate's SE at 0 at the top as at the lane, and the vault inputs back in the top's hold repair
(the lane's views now ask at most -51.9 ps of hold at SS at any of its 137 vault inputs, against
about +100 ps in run r15's). It did not get past the clock-tree stage.

A scratch run on run r15's lane views (the first three changes, in a checkout of its own, stopped
by hand after the tree stage's measuring route) had shown one fault of the tree: the tree builder
moved the eight clock gates of ingress FIFO 3 about 86 um from where their gate root's tree had
been built, and that group measured 349.5 ps later on the global route than on placement
(503.8 against 853.3 ps at SS), which would have set every other group's target there.

.. code-block:: text

   placement (run r28, 630 s)   1,458 input and 1,754 output buffers; setup +3.1 ps at SS
   global route of the placement alone (scratch session, the tree stage's layer reserves):
                                0 overflow on every layer, 19.0% of the resources, 1,220,625 um

   clock-tree stage
   attempt 1 (59b5364)   clock gates moved to their registers' centres before the tree builder
                         (up to 110.6 um); the measuring route stopped with GRT-0116
   attempt 2 (76aba2d)   that move left out; gate roots follow gates that the builder moved (none
                         needed it); the measuring route stopped with GRT-0116 again
   attempt 3 (bdd2108)   the measuring route let through with overflow: 6 gcells at the spine's
                         edges by the lanes (x 389 to 402 um, y 98 and 159 um); the groups came
                         67 to 203 ps later than their placement estimates, gate root 0 750.1 ps
                         later (492.4 against 1,242.5 ps), and the balance aimed at 1,299.5 ps;
                         stopped by hand

A scratch session then repeated the stage up to its measuring route on a copy of this run's
placement (commit aad4d2e): after 50 extra iterations the route ended with 35 overflowing edges
(M4 15, M6 9, M2 5, M3 5, M7 1) and 23.6% of the resources, against 19.0% for the placement alone,
with the demand on M3 up from 401,839 to 607,562 and on M2 from 404,206 to 506,702. Its report of
the late groups' clock paths did not run (a pin name escaped twice), and the measuring route is not
kept in the database, so the paths were not read.

Run r23's tree had come within -20.2 to +46.1 ps of its estimates on the same trunk, and the scratch
run's within -30.4 to +34.2 ps apart from FIFO 3. The placement of this run routes without overflow,
so the overflow and the late groups come with the tree stage's own cells; which of them, and why
on these lane views and not on run r15's, was not found in this session. The top's landed figures
therefore stay those of run r27, on the lane of run r15, and the top's pending rows keep them.

Not done
--------

* The top on this lane: the clock-tree stage's route offsets above want a look at the tree's
  routed wires (the stage's database with the measuring route) before the next attempt.
* The lane's change after routing for the vault inputs' surplus pads and scan_out[5].
* The pending row of the top's levels check still names the lane of run r15, since the top's
  sign-off run of run r27 read that lane.
