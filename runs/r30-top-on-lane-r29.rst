The top on the lane of run r29, with the change after routing
==============================================================

Commit 94875fd, main checkout, ``make -f flow.mk top-gds top-route-image NUM_CORES=10`` (the change
after routing on, ``TOP_HOLD_ECO=1``), then ``signoff run signoff/elver_dre.toml -j 9 --record``
and the project's checks. The lane is run r29's (GDS, views, sign-off run), unchanged but for its
Liberty views, which this commit writes again.

Two changes went into this run
------------------------------

**The scan_in hold checks in the lane's views.** The lane's functional constraints leave the scan
ends' hold unchecked (``set_false_path -hold -from [get_ports scan_in*]``, since scan_en is held at
0 there), and the views are written from those constraints, so the lane's Liberty had no hold arc on
scan_in. The top's shift stage therefore repaired nothing in front of a lane's chain head, and flat
timing read -173 ps of shift hold at SS from scan_in[3] into lane 0 (run r29). ``views.tcl`` now
drops the two scan-end hold exceptions from the view's constraints: the views gain eight hold_rising
arcs and nothing else changes (scan_in[3] asks 138.5 ps at SS and 102.6 ps at FF against the vclk
pin). The three view sessions took 103 s.

**Two passes in the top's first detailed route.** With the change after routing on, that stage
removes every wire and routes the whole top again on its guides, so the first route only serves the
extraction that the change repairs against. ``-droute_end_iter 2`` gave three passes (0 to 2), 64
minutes against run r29's 77 for six; the saving is smaller than expected, since the first passes
take most of the time. With ``TOP_HOLD_ECO=0`` the route keeps ``-droute_end_iter 6``. The stage's comment
(``flow/elver_dre/route.tcl``) speaks of two passes; the router ran three.

The top's stages
----------------

The early views changed with the views, so the top ran from synthesis; the synthesized netlist is
byte for byte run r29's.

.. code-block:: text

   synthesis           95 s
   floorplan, grid     11 s, 138 s
   placement           576 s
   clock-tree stage    521 s; measuring route 3 min, no overflow after 10 extra iterations, 20.1%
                       of the resources; offsets -27.8 to +130.8 ps, leaf roots 4 and 5 +130.8 and
                       +119.4 ps; groups 429.7 to 681.5 ps before the balance, aimed at 743.0 ps
                       (61.5 ps after the latest group, for the latest lane), balanced to 723.9 to
                       733.8 ps in four rounds with 150 delay buffers
   balance stage       472 s; the lanes' core-edge registers -11.5 to +2.3 ps from the top's boundary
                       registers at SS on placement estimates; 9,919 hold buffers (run r29: 12,543)
   shift stage         182 s; shift hold before repair -168.8 ps at SS on 860 endpoints (run r29:
                       -80.7 ps on 560, without the lanes' scan_in checks); 8,106 hold buffers (run
                       r29: 5,661); +11.9 / +8.4 ps at SS / FF after
   global route        759 s, no overflow, 19.75% of the resources; setup -26.0 ps at SS on 3
                       endpoints, hold at FF -30.9 ps on 946 endpoints
   first detailed      3,821 s on fourteen threads (peak 24.2 GB), three passes: 36,652, 6,628 and
   route               4,684 markers
   change after        extracted before the change: setup -56.7 ps at SS on 86 endpoints, hold
   routing, repair     -15.1 / -25.7 ps at SS / FF on 4 / 629 endpoints; repair_design 343 buffers
                       on 308 nets (309 slew misses), setup repair on 96 endpoints, 766 hold buffers
                       on 1,041 endpoints; 1,109 new cells, 49 moved or resized; 106,871 nets to
                       route again
   change after        5,132 s on fourteen threads (peak 24.8 GB), seven passes: 38,740, 7,489, 4,995,
   routing, route      264, 76, 56 and 49 markers
   final stage         233 s; extracted setup at SS -6.8 ps on 1 endpoint; clk_core hold -35.1 /
                       -37.2 / -41.0 ps at SS / TT / FF on 12 / 15 / 126 endpoints
   GDS, picture        19 s, 23 s

The 49 router markers are 40 Metal Spacing, 5 shorts and 4 Lef58EolKeepOut; 43 of them lie on M5
along y 99 um, where signal wires meet the VDD strap at the spine's south edge, as in run r29.

Sign-off
--------

``signoff run signoff/elver_dre.toml -j 9 --record`` (main checkout, 69 minutes, beside the
project's checks and, from its eighth minute, a clean-checkout ``make signoff`` at four threads):

.. code-block:: text

   SIGNOFF FAIL elver_dre (not signed off): 20 passed; failed: drc, clocks, levels; open: size,
     routing, ir, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

drc and levels failed only on their pending rows, which had nothing left under them: DRC passes on
390 of the die's 1,950 windows (run r29's M4.S.1 markers are gone), and levels passes now that the
top is built on a lane whose whole run passes. Both rows went. clocks failed on clock slew, a new
miss with no row; it now has one.

Against run r29 (lane of r28, without the change after routing):

.. list-table::
   :header-rows: 1

   * - item
     - run r29
     - this run
   * - setup at SS, func
     - -29.8 ps on 4 endpoints
     - -6.9 ps on 1 endpoint (ingress FIFO 3's request_valid)
   * - clk_core hold at SS / TT / FF
     - -24.9 / -34.4 / -48.5 ps on 13 / 285 / 1,091 endpoints
     - -35.1 / -37.3 / -41.1 ps on 12 / 15 / 126 endpoints; the five reported paths are scan links
       from a destination multiplexer or launch register into an ingress FIFO entry
   * - slew over 0.32 ns, SS / TT / FF
     - 2,177 / 555 / 552 pins, worst 0.58 ns
     - 226 / 80 / 117 pins, worst 0.382 ns
   * - clock slew at TT (60 ps allowed)
     - passes
     - 77.6 ps on 65 of 16,114 pins, at a gated leaf net of ingress FIFO 7 (36 registers over 52 by
       17 um behind one BUFx12f in SLVT)
   * - routing rule markers, shorts
     - 46, 3
     - 49 (Metal Spacing 40 on M5, Lef58EolKeepOut 3 on M2 and 1 on M5, shorts 2 on M2, 1 on M3
       and 2 on M5), 5 shorts
   * - LVS shorts
     - 1
     - 2 (VDD with three signal nets at the M5 strap along y 99 um, and three nets of ingress FIFO 2
       on M2)
   * - DRC
     - M4.S.1, 4 markers
     - passes
   * - IR drop VDD / VSS
     - 2.49 / 2.50%
     - 2.49 / 2.50%
   * - levels
     - fails (lane of r28)
     - passes

The project's checks
--------------------

``make clocks-final``, ``make area-report``, ``make flat-timing``, ``make hold-summary`` and
``scripts/scan_shift.py elver_dre``, in the main checkout after the top's GDS:

* clocks-final: clk_core through the lanes 761.2 ps at SS (595 allowed; run r29 677.8) and 520.2 ps
  at FF, skew 169.3 and 119.1 ps (100 allowed; run r29 78.3 and 57.1); the top's registers alone
  613.5 to 761.2 ps at SS; the lanes' core-edge registers -33.0 to +42.2 ps from the top's boundary
  registers at SS (only lane 1 within 10 ps) and +19.6 to +41.0 ps at FF. The lane's rows pass.
* area-report: the top's hold-buffer share 11.98% (23,584 buffers, 1,719.4 um2) fails its 10% (run
  r29: 9.54%); SLVT 12.70% of cells passes; utilization 69.6% at the floorplan and 71.4% routed
  (104,403 cells). The lane's row fails at 9.34%, as in run r29.
* flat-timing: 6 of 6 sessions fail. Func clk_core setup -6.85 ps at SS (1 endpoint), met at TT and
  FF; hold -35.09 / -37.25 / -41.05 ps (73 / 15 / 628 endpoints). Shift hold -136.87 / -45.97 /
  -68.25 ps (86 / 9 / 766 endpoints), the worst still from scan_in[3] into lane 0's chain head
  u_port.ret_data[91] SI (run r29: -172.96 / -114.99 / -57.91 ps).
* hold-summary: 12 of 18 rows fail (run r29: 14); every lane row passes (func +26.35 / +10.57 /
  +3.24 ps, shift +16.75 / +10.57 / +3.24 ps); the top's six rows and the flat rows fail as above.
* scan shift on the top's final netlist: PASS, 68 of 68 chains shift, longest 5,341 flops, 5,405
  cycles (39 minutes).
* power on the workload (TT), by the sign-off run: 513.0 mW (run r29: 510.9).

Why the clock tree came out worse
---------------------------------

``scripts/clock_report.tcl`` run on the first detailed route (``6_droute.odb`` with the extraction
that the change repaired against) read 760.2 ps and 166.4 ps of skew at SS: the change after routing,
which routes the clock nets again too, moved the tree by at most 3 ps. The spread comes from the
clock-tree stage. Its measuring route put leaf roots 4 and 5 130.8 and 119.4 ps after their
placement estimates (no other group more than 50.5 ps), so the balance gave them the fewest delay
buffers and aimed every group at 743.0 ps. The extracted route does not show that detour: a probe
session on the final database (SS, the route's extraction) read the ungated registers in the
eighths of the die that hold leaf roots 4 and 5 (x 371 to 556 um) at a mean of 672.6 and 674.9 ps,
against 716.3 to 737.1 ps in the other eighths; the gated registers read 745.0 to 804.0 ps. The
measuring route ran ten extra iterations to remove overflow (run r29: nine, with offsets of -28.9 to
+58.1 ps), so one route's detours can differ from the next. The balance trusts one global route for each group's offset; averaging the offsets of two
routes, or capping an offset that a group's neighbours do not share, are the next steps, and need
a top run of their own.

Why the scan_in hold is still short in flat timing
--------------------------------------------------

The top's shift stage now sees the lanes' scan_in hold (860 endpoints before its repair, 8,106
buffers), but flat timing still reads -136.87 ps at SS into lane 0's chain head. In shift, a lane's
vault-side registers take the scan clock from the lane's clk_core pin through the lane's own clock
multiplexer (flat path: lane 0's balance delay buffers to 667.9 ps, then ``u_lane0/_2863_``,
``_2864_`` and the lane's vault tree), while the view's hold arc counts from the vclk pin with the
functional tree's insertion. A view written from the shift constraints, read by the top's shift
stage, would carry the right arc; the top's own shift repair cannot see it otherwise. A probe session
ran ``views.tcl`` (without its arrival and abstract steps) on run r29's lane with the shift
constraints into a scratch folder: scan_in[3] then asks 178.6 ps of hold at SS against the clk_core
pin, where the functional view asks 138.5 ps against the vclk pin.

Other findings
--------------

* The lane's hold cells (probe on run r29's lane, ``6_final.odb``): of the 8,612 cells named
  ``hold*``, 6,096 sit in front of a scan flop's SI pin (links between scan flops), 644 in front of
  a D pin and 597 in front of an output port; the links are where the lane's share (9.34%, 8%
  allowed) would have to come from.
* The top's hold-buffer share grew with the shift stage's repair of the lanes' scan_in checks
  (2,445 more than run r29) and the change after routing (766), to 11.98%.
* ``make signoff NUM_CORES=4 JOBS=4`` in a clean clone of 94875fd ran beside this run's sign-off for
  68 minutes and was stopped in the lane's change after routing, for the session's last CI run. Its
  lane stages took 58 s (synthesis), 8 s, 22 s, 175 s (placement), 141 s (clock tree), 54 s (shift),
  182 s (global route) and 3,483 s (detailed route, eight passes: 15,092, 2,629, 1,643, 75, 8, 4, 4
  and 0 markers). Its reports through global route are byte for byte the main build's; its
  detailed route is not run r28's (14,862, 2,608, 1,578, 67, 4, 4 and 0 markers), whose route read
  run r26's global-route database from another build folder.
