Top groups balanced on global-route offsets, to GDS and a whole sign-off run
============================================================================

This run repeats the top from run r20's placement on the files of commit 6418e9d (commit aa46f57
and the balance on route offsets in ``flow/elver_dre/cts_groups.tcl``), on the lane of run r15. It
ran in a separate checkout with its own build folder, stage by stage (``make -f flow.mk
run-top-cts``, ``run-top-balance``, ``run-top-shift``, ``run-top-grt``, ``run-top-droute``,
``run-top-route TOP_HOLD_ECO=0``, ``run-top-final``, ``run-top-gds``, ``run-top-route-image``),
with six threads to the global route and eight after it (fourteen in the detailed route, as
pinned), from 03:53 to 06:14. Its build folder was then copied into the main checkout, where ``make
-f flow.mk top-gds top-route-image`` reports every stage up to date, and the sign-off run and the
project's checks ran there.

Change
------

Run r22 showed that the global route moves the groups' mean clock arrivals against each other by
-30 to +59 ps at SS, where the placement estimate had them within 20 ps. ``cts_groups.tcl`` now
routes the built tree globally once, with the global-route stage's layer reserves, reads each
group's mean arrival on the route, and balances on the placement estimate plus each group's offset
(route less placement). The delay buffers stand beside each group's root pin, on short nets.

.. code-block:: text

   group              placed    routed   offset        group              placed    routed   offset
   clk_leaf_root_0    570.0     562.1    -7.9 ps       clk_gate_root_0    493.7     539.8   +46.1 ps
   clk_leaf_root_1    550.4     545.4    -5.0          clk_gate_root_1    463.0     498.9   +35.9
   clk_leaf_root_2    542.2     532.4    -9.7          clk_gate_root_2    482.9     465.2   -17.7
   clk_leaf_root_3    549.2     546.1    -3.1          clk_gate_root_3    446.7     436.0   -10.7
   clk_leaf_root_4    547.9     575.4   +27.4          clk_gate_root_4    496.8     535.7   +38.9
   clk_leaf_root_5    547.1     567.3   +20.2          clk_gate_root_5    451.8     446.4    -5.4
   clk_leaf_root_6    575.4     561.1   -14.3          clk_gate_root_6    482.9     462.7   -20.2
   clk_leaf_root_7    549.4     532.9   -16.4          clk_gate_root_7    463.4     451.8   -11.6

   Groups aim at 640.4 ps at SS, 65.3 ps later, for the latest lane (lanes 3 and 7, 147.3 um away)
   Groups after round 4: 624.0 to 634.9 ps at SS (route-corrected), 0 buffers added

On placement estimates the balanced groups now stand apart by their offsets, so the balance
stage's hold repair, which works on placement estimates, started from -93.0 ps at FF on 12,293
endpoints, inserted 12,682 buffers and stopped (RSZ-0064) at -69.4 ps with 2,064 endpoints left.
The lanes' core edges came within -11.1 to +2.5 ps of the top's boundary registers on placement
estimates. The shift stage added 1,493 buffers (shift hold +9.9 ps at FF).

Global route
------------

.. code-block:: text

                         run r22                          this run
   first route  setup    -186.4 ps, 469 (SS)              -130.9 ps, 176
                hold     -103.2 ps, 2,591 (FF)             -41.4 ps, 2,436, TNS -29,755.2
   repair                repair_design 312 buffers on 192 nets (slew), 16 resized;
                         repair_timing -130.9 -> +40.9 ps: 14 buffers, 51 resized (37 to a faster
                         Vt), 3 cloned, 5 pin swaps; 329 new and 52 changed cells legalized
   second route setup     +17.3 ps                         +42.4 ps
                hold      -55.0 ps, 2,327 (FF)             -66.5 ps, 2,604, TNS -43,466.8
                         no overflow, usage 19.9%

The offsets held on the first route, but the second route, taken from scratch on the repaired
placement, spread the groups again. Its worst hold path captures at a register behind FIFO 3's
gates, whose gate root the tree builder had moved from (383.3, 154.7), where the feed was laid out,
to (471.6, 145.1): the feed's first buffer beside the trunk's root then drove 100 um of bare wire to
the gate root's balance buffers, 113.5 ps at FF. The registers of FIFO 3 that lie apart from its
main clump also come 40 ps later than the rest, through their own feed of three repeaters (98 ps
from the gate at FF). Run r24 lays the feeds out after the tree builder.

Detailed route and final database
---------------------------------

Four passes in 65 minutes: 31,522, 5,113, 3,521 and 96 markers (run r22: 120); of the last, 38
metal-spacing markers on M5, 17 end-of-line keep-outs (15 on M2) and 16 shorts. The change after
routing was off (``TOP_HOLD_ECO=0``). Extracted (``build/elver_dre/reports/6_final_*``):

.. code-block:: text

   corner   setup clk_core               hold clk_core
   SS        -19.4 ps, TNS -19.4, 1      -66.4 ps, TNS  -6,383.3,   513
   TT       +166.8 ps                    -64.3 ps, TNS -22,576.9, 1,723
   FF       +211.5 ps                    -62.6 ps, TNS -49,839.8, 2,972

The vault clocks meet setup and miss hold at their input registers by 108.9 / 79.6 / 63.9 ps at SS
/ TT / FF (137 endpoints each), as in run r20; pclk meets both. Against run r20, clk_core setup went
from -33.2 to -19.4 ps at SS (107 endpoints to 1) and its worst hold from -222.1 to -66.4 ps. The layout picture is ``doc/images/elver_dre_route.png``.

The change after routing, tried on run r22's route
--------------------------------------------------

``flow/elver_dre/eco.tcl`` (commit 6418e9d) ran with ``TOP_HOLD_ECO=1`` on a copy of run r22's
``6_droute.odb`` in a build folder of its own. Its first session extracted the route and repaired
setup from -38.1 to +10.9 ps (12 cells resized) and hold from -65.4 ps on 3,307 endpoints to
+5.0 ps on the extracted wires, with the incremental router estimating the new nets; 6,486 cells
were new and 8 moved or resized. The first attempt stopped in the placement check (DPL-0033): a
cell sized up by the setup repair had been locked in place and overlapped its neighbour; resized
cells now stay free. The resizer's changes left 11,334 signal nets without wires. The second
session routed globally from scratch; the global router laid only 31,882 um of wire, for the nets
without wires. The detailed router's first pass counted 1,457,199 violations at 30% against the
wires already in place, and the router then stopped with connectivity errors ("pin not visited",
"checkConnectivity break") on nets of the new hold buffers.

A second attempt, in a scratch copy of the script, ended the incremental route in the repair session
itself (``global_route -end_incremental``, which had failed on the top in run r19). It ended without
error, with four nets whose new pins the old guides did not cover (GRT-0304), and the detailed router
then started its first pass over the whole design; at 23 GB, beside this run's sign-off run, the
kernel stopped it for memory (the attempt had been given the highest OOM score for that reason), so
it gave no result. The change after routing therefore stays off, and the hold misses above stand.

The project's checks
--------------------

* ``make clocks-final``: clk_core through the lanes 666.6 ps at SS (595 allowed; run r20: 785.6)
  and 477.8 ps at FF, skew 111.8 / 110.9 ps (232.4 / 252.3); the lanes' core-edge registers sit
  -16.2 to +24.7 ps from the top's boundary registers at SS and +10.3 to +54.9 ps at FF (10
  allowed); 18 clock checks fail (20), 22 pass.
* ``make area-report``: the top passes (hold buffers 7.67%, 14,175; SLVT 14.14% of 91,604 cells;
  13,467.6 um2 of cells, 70.9% utilization); the lane's 8.71% fails as in run r15.
* ``make flat-timing`` (both netlists, every lane's SPEF, six sessions): func clk_core setup -19.42
  / +147.83 / +199.17 ps at SS / TT / FF, hold -66.40 / -64.26 / -63.67 ps; shift hold -103.23 /
  -79.65 / -66.58 ps. All six sessions fail.
* ``make hold-summary``: the six lane rows pass; the top's func rows (-108.93 / -79.61 / -63.94 ps,
  the vault clocks' inputs), its shift rows (-1.17 / -6.71 / -25.68 ps) and the six flat rows fail.
* ``make top-scan-shift``: 68 of 68 chains shift on the final netlist (longest 5,341 flops, 5,405
  cycles).

Sign-off run
------------

``signoff run signoff/elver_dre.toml -j 9 --record`` ran whole on this run's GDS in the main
checkout (57 minutes, beside the project's checks):

.. code-block:: text

   SIGNOFF OPEN elver_dre (not signed off): 20 passed; open: size, routing, ir, drc, lvs, slack,
     clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Against run r20: clock slew (447.2 ps at TT in run r20) and the minimum pulse width now pass, so
the clocks item keeps only scan_clk's port-register skew in shift (546.3 ps against 500). The slack
item's worst func hold is now the vault inputs' (-108.9 ps at SS), which run r20's larger clk_core
misses had hidden. LVS traces 7 shorts (2 in run r20), three of them from signal nets to VDD or VSS
at the crossbar's supply straps, where the detailed route left 16 short markers (8). DRC fails 6
rules (7): the lane's 4, as before, and M4.AUX.3 (10) and M4.S.1 (4) on the top's wires. Every open
item stands in ``signoff/pending`` with this run's figure, and ``runs/signoff.csv`` holds the top's
15 figures.

Next
----

* Land run r24's feeds laid out after the tree builder, and bring the gated and ungated groups
  together at FF as well as at SS.
* Route the change after routing: the single-session variant ended its incremental route; it needs
  a run without the sign-off run beside it.
* The vault inputs' hold at the top, scan_clk's port skew in shift, and the slew at the destination
  multiplexers' inputs.
