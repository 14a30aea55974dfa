Top with buffered long wires, clock wires estimated on M3, and a hold change after routing
==========================================================================================

This run repeats the top with ``make -f flow.mk top-gds`` from its clock-tree stage, on the lane
and the placement of run r18. It changes four things that run r18's global route showed.

What r18's global route showed
------------------------------

Setup. The worst paths ran through single buffers that the placement's repair had left driving
long wires: the job broadcast to lanes 2, 3, 6 and 7 (one BUFx5 over about 250 um, 2,574 ps on the
routed estimate) and the lanes' done flags to the control column (a BUFx16f over about 500 um into
a BUFx3, 1,063 ps). The routed estimates of those nets lay on M2 to M4.

Hold. The global router takes M4 to M7 only for a tree's inner nets. Its leaf nets, and most wire
behind the clock gates, lay on M1 to M3: of the ungated leaf trees' guides, 82% of the length was
on M1 to M3, and of the gated trees' 64%. Estimated on M5 at placement, the groups came out within
13 ps; on the global route the gated FIFO registers were clocked 170 ps after the ungated ones at
FF, which made 4,628 hold misses.

Changes
-------

* The clock-tree stage first runs ``repair_design -max_wire_length 120``: 527 buffers on 389 nets
  (383 long wires).
* The clock-tree and balance stages estimate clock wires on M3.
* Lane pins take the nearest trunk net whose driver time plus 15 ps and 0.55 ps an um lands in
  time, from nets within 150 um, and aim at the latest group's mean. A lane that no net serves in
  time moves the groups' mark later by its lateness. Group and lane delay rounds go on until none
  is added (at most four and six).
* The route stage writes ``6_droute.odb``; a new stage, ``flow/elver_dre/eco.tcl``, extracts it,
  repairs hold at FF and SS, mends the endpoints that the repair leaves with BUFx2 chains where
  setup allows, locks every other cell while the new ones are placed, takes the wires off each
  changed net and routes them again, and writes ``6_route.odb``.

Clock tree and balance
----------------------

A first attempt aimed the lanes at the latest register of the arrival query, 123 ps before the
gated groups' mean; lanes 3 and 7 found no net in time and took one 405 um away, which slowed the
trunk so that the groups came out at 577 to 707 ps. It was stopped. In this run:

.. code-block:: text

   Lane clock pins aim at 372.7 ps at SS, 186.7 ps ahead of the latest group's mean
   Late: no trunk net lands u_lane3 by 372.7 ps at SS; the earliest lands at 434.0 ps
   Hung u_lane3/clk_core on clk_trunk_1_1_3_net through u_lane3_clock_root, 338.0 ps at SS, 147.3 um away, landing near 434.0 ps
   Groups before balance: 443.3 to 575.0 ps at SS
   Groups aim at 636.3 ps at SS, 61.3 ps later, for the latest lane
   Groups after round 3: 632.1 to 643.3 ps at SS, 4 buffers added

The balance stage then brought every lane within 12 ps of the top's edge registers in five
rounds (lane 4 at -7.7 ps, lane 5 at -11.1 ps, lane 2 at +1.3 ps; the smallest delay buffer is
about 15 ps). On M3 estimates the groups sit at about 635 ps, so the top's registers are clocked
about 40 ps after the 595 ps that the specification allows through the whole hierarchy, before
the lanes' own insertion is added: the estimate is now closer to the routed wires, and the tree
is slower than the plan's budget.

Hold repair at the balance stage found 14,826 endpoints, inserted 13,612 buffers and stopped
(RSZ-0064) at -75.7 ps at FF with 3,679 endpoints left, most of them scan inputs of gated FIFO
entries chained after ungated registers. The worst:

.. code-block:: text

   clk_gate_root_4/Y (BUFx12f)           349.27
   .../g_entry[7].u_gate.u_icg/CLK        430.41   (81 ps of wire, 245 ps slew: one buffer drives 8 gates)
   .../entry[1145]$_DFF_P_/CLK            551.92
   launch .../read_index[0] at            427.21   (ungated, tap 3)
   slack                                  -75.74

The gate roots' nets, one buffer to the eight gates of a FIFO, are not in the tree builder's net
list and are the slowest part of the gated branches. The shift stage added 1,597 buffers and
left shift hold at +9.8 ps at FF.

Global route, first attempt
---------------------------

Global routing ended without overflow after 31 extra iterations. Before repair, on its wires:

.. code-block:: text

   clk_core   -1129.8 ps    TNS -261,131.0 ps   610 endpoints   (setup, SS)
   clk_core    -226.7 ps    TNS -121,173.5 ps 6,383 endpoints   (hold, FF)

The worst setup paths start at the ingress FIFOs' input-beat registers in the spine's middle: an
INVx1 whose net has 11 pins within 17 x 10 um took 1,325 ps on the routed estimate, so the router
took that net far around. The worst hold path is again a gated FIFO entry's scan input after an
ungated register; its capture clock has 131 ps of wire on the last leaf net and 101 ps from the
gates' trunk buffer to the first delay buffer of its gate root, at FF. Both point at detours in the
spine's middle, where the crossbar's cells sit.

The repair then took the design to -401 ps (repair_design: 672 buffers on 333 nets) and to -72 ps
by iteration 147, where it stayed on a host-lock input register, and the incremental router
stopped at iteration 513 with GRT-0228 (an edge's usage at 65,535). The global-route stage now stops
the setup repair at 150 iterations, and routes globally again from scratch should the incremental
router fail; the stage was started again on the same placement.

Global route, second and third attempts
---------------------------------------

The second attempt repeated the global route to the same figures (it is deterministic at a fixed
thread count) and repaired setup to -74.7 ps at SS with 156 endpoints left (repair_design: 672
buffers on 333 nets; repair_timing: 37 buffers, 696 cells resized, 637 of them to a faster Vt,
14 cloned). The iteration bound of 150 did not stop it, since that option counts something other
than the table's rows. ``optimize_mirroring`` then flipped 39,768 cells, and the incremental route
ended with congestion (GRT-0116). The third attempt left out the mirroring, let the route end with
any overflow, and repaired to the same -74.7 ps; ending the incremental route then failed with
GRT-0229 (an edge's usage at 65,535 in the spine's middle), as in run r18.

The incremental router therefore serves neither the setup repair nor, for now, the hold change
after routing on this design. The global-route stage now routes and reports without repair, and
the hold change is off by default (``TOP_HOLD_ECO=0``); the route goes on with the global route's
misses.

Detailed route, final database and GDS
--------------------------------------

The detailed route (``flow/elver_dre/route.tcl``, fourteen threads) ran four passes in 4,660 s:

.. code-block:: text

   pass 0   36,816 violations
   pass 2    4,524 violations
   pass 3      167 violations   (Metal Spacing 76, Lef58EolKeepOut 39, Short 23, Recheck 13,
                                 Lef58SpacingEndOfLine 11, Lef58CutSpacingTable 4, Cut Short 1)

The hold change was passed over (``TOP_HOLD_ECO=0``). The final stage extracted the routed wires
and read, per group (``build/elver_dre/reports/6_final_*``):

.. code-block:: text

   corner   setup clk_core                         hold clk_core
   SS       -1049.6 ps, TNS -203,636.9, 710        -163.6 ps, TNS -10,695.3,    480
   TT        -717.1 ps, TNS  -97,268.2, 394        -183.0 ps, TNS -32,368.9,  1,758
   FF        -522.6 ps, TNS  -46,534.6, 282        -197.9 ps, TNS -101,364.3, 5,930

pclk, the vault clocks and the path-delay group meet setup at every corner, and pclk meets hold.
(Corrected with run r23: the vault clocks miss hold at the top, by 108.9 / 79.6 / 63.9 ps at SS /
TT / FF on 137 endpoints each in the final reports of runs r20 and r23, at the vault inputs whose
budget counts from the vault clock at the die edge; this run's reports were not read again. This
sentence first said that they met hold.) The GDS
(250 MB, with the lanes' GDS merged) and the layout picture were written; the picture is in
``doc/images/elver_dre_route.png``.

Sign-off run and the project's checks
-------------------------------------

``signoff run signoff/elver_dre.toml -j 9 --record`` ran whole on this run's GDS from 19:26. Its
items, as far as they had finished when this record was written, stand in ``signoff/pending``:
size (66,739 cells against 51,000), gate-level simulation (all 24 runs of the synthesized top stop
at 1 ns on the lane sequencer's credit assertion in lane 1; not yet diagnosed), structure (58
unread inputs), crossings (64 unlisted scan-input crossings in func, two entries that match
nothing), IR drop (2.47% and 2.48% against 1.5%), LVS (8 shorts), slack and electrical (the misses
above, and slew up to 2.77 ns on the detoured nets). Lock, design, bench, coverage, mutants (survivor
101 listed, proved equivalent in ``formal/``), equivalence, the RTL check, placement, grid,
antenna, parasitics, corners, macros and power passed, and their pending rows were removed.

The project's checks on the final databases:

.. code-block:: text

   make clocks-final   clk_core through the lanes 771.1 ps, skew 194.7 ps at SS (600.0 / 198.6 at FF);
                       lanes' core edge -16.2 to +38.4 ps from the top's boundary registers at SS;
                       lane and pclk trees pass; 24 clock checks fail
   make area-report    top 91,641 cells, hold buffers 8.34% (15,209), SLVT 14.03%: passes;
                       the lane's hold-buffer share (8.71%) fails as before
   make flat-timing    6 of 6 sessions fail: func clk_core setup -1,049.6 / -717.1 / -522.6 ps,
                       hold -163.6 / -183.0 / -197.9 ps; shift hold -103.0 / -79.5 / -74.2 ps
   make hold-summary   12 of 18 rows fail (every top and flat row); top shift hold -31.7 / -50.9 /
                       -61.4 ps at SS / TT / FF

What comes next
---------------

The misses have two causes. The spine's middle is too crowded for the router: the crossbar's
ingress FIFOs, launch registers and multiplexers sit there at the placement's density of 0.62, and
their nets detour. And the clock gates of each FIFO hang on one buffer, so the gated groups run
late on the routed wires. The next run wants a taller spine or a lower density in its middle, the
gate roots' nets in the tree builder's list, and then the repair after global routing, for which
the incremental router's failure (GRT-0228, GRT-0229) needs a way round, such as a second global
route from scratch after a repair on the first one's wires.

The sign-off run ended at 20:34 with ``SIGNOFF FAIL elver_dre (not signed off): 9 passed``. The
items that finished after the sections above: clocks (clock slew up to 339.4 ps at TT on 256 gated
leaf pins; port-register skew 65.8 ps at SS), routing (20 of 23 items, 152 violations), DRC on 390
of 1,950 windows (M4.S.2 878, M4.W.2 146, V4.S.1-2-3 65 and six more rules), levels (the lane's run
is open), and the record, which wrote the top's 15 figures to ``runs/signoff.csv``. The sdc,
constrained, exceptions and goals checks passed. ``make top-scan-shift`` passed: 68 of 68 chains
shift correctly on the final netlist, the longest of 5,341 flops, in 5,405 cycles (2,334 s).
