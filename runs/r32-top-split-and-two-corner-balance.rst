The top with wide clock nets split and its clock balanced on the mean of SS and FF
==================================================================================

Commit d8cea58, main checkout, ``make -f flow.mk top-gds top-route-image NUM_CORES=10`` (the change
after routing on, ``TOP_HOLD_ECO=1``), then ``signoff run signoff/elver_dre.toml -j 7 --record``
and the project's checks. The lane is run r29's (GDS, views, sign-off run). The top's synthesis,
floorplan, grid and placement are run r31's (their inputs did not change), so the run started at
the clock-tree stage.

What run r31 showed
-------------------

A probe session on run r31's final database and extraction at SS walked the trees of leaf root 4,
leaf root 0 and gate root 4 buffer by buffer. Leaf root 4, in the spine's crowded middle, has only
two buffer levels above its leaves, and two of its four second-level nets feed 16 and 14 leaf
buffers over about 42 by 24 um. Routed as chains (about 125 um of M4 and M5 each), their farthest
loads sit 2.37 kOhm from the driver in the extraction, and the wire took 61.1 and 52.5 ps at SS,
with 178 to 207 ps of slew at the leaf buffers' inputs; a third net of the same group with 12
loads over the same area, routed more as a star, took 13.7 ps (farthest load 1.12 kOhm). The slow
leaves that run r31's worst setup path launched from (about 100 ps from the second-level buffer to
the register pins) are these. The clock-slew miss of run r31 (102.1 ps at TT, 22 registers over 48
by 18 um behind one BUFx12f) is the same effect on a leaf net.

Run r31's first-route extraction also read every group's FF arrival less 0.69 times its SS arrival
over a 31 ps spread, the leaf roots 4 to 7 (long trunk wires) the latest, and the lanes' core
edges came -20.8 to +37.4 ps from the top's boundary registers at SS although the balance stage
had them within -4.3 to +1.1 ps on placement estimates: that stage read the top's registers on
placement estimates, while the clock-tree stage had balanced the groups on their routed means, so
a group that the route makes late has a placement estimate early by as much.

Four changes went into this run
-------------------------------

**Wide tree nets split** (ab1c612, ``flow/elver_dre/cts.tcl``). After the far-register moves, a
net of the tree builder that feeds more than 8 clock buffers or gates, or clocks registers spread
over more than 50 um (half perimeter), is cut in two halves along its longer side: a copy of its
driver on the same input feeds the second half from that half's centre, and the driver moves to
the first half's centre; both halves are checked again, and so is the input net once it is the
tree builder's. The stage split 72 nets: 37 that fed buffers (leaf roots 4 and 5's second-level
nets among them) and 35 leaf nets. The balance sees each copy as part of its group.

**Groups balanced on the mean of SS and FF, with the lanes' floor taken from the route**
(ab1c612, ``flow/elver_dre/cts_groups.tcl``). The measuring route's offsets are now taken at SS
and at FF, and the delay buffers even out each group's mean of its SS and FF arrivals, which
splits the FF excess of the wire-heavy groups between setup at SS and hold at FF. A lane that no
trunk net reaches in time sets a floor for the groups: its clock pin's arrival on the measuring
route plus the lane's core-edge time from its views at each corner, plus 10 ps. The stage writes
each group's and each lane pin's offsets to ``5_cts.offsets``.

**Lanes balanced on the route offsets and on both corners** (ab1c612,
``flow/scripts/balance.tcl``). The balance stage adds to each top boundary register's placement
estimate the offset of the group it hangs from, and to each lane pin its own, and evens out the
mean of the SS and FF core-edge offsets, with the lane's core-edge time at FF from its FF arrival
file.

**Slew repaired 10% under the limit after routing** (d8cea58, ``flow/elver_dre/eco.tcl``): run
r31's change after routing repaired slew to the 320 ps limit itself, and sign-off found 381 pins
over it again at SS after the new route.

A first start (ab1c612 before the floor change) was stopped after its clock-tree stage: with the
floor taken from the placement model of the lanes' landing, lanes 3 and 7 read 66.5 ps late at SS,
while the measuring route put their pins 48.3 ps earlier than their placement estimates, and the
groups aimed at 558.5 ps (mean of SS and FF, about 665 ps at SS). The floor from the route aimed
them at 504.9 ps (about 605 ps at SS).

The top's stages
----------------

.. code-block:: text

   clock-tree stage    592 s; 574 registers over 40 um from their leaf, 431 moved, 15 fed groups (as
                       in run r31); 72 wide nets split; measuring route without overflow after the
                       extra iterations; route offsets at SS -36.5 to +24.5 ps (leaf roots 4 and 5
                       +24.5 and +21.0), at FF -50.7 to +3.7 ps; lane pins -4.8 to -48.3 ps at SS;
                       groups 353.8 to 492.3 ps (mean of SS and FF) before the balance, aimed at
                       504.9 ps, 10 ps after lanes 3 and 7's core edges on the route; 77 delay
                       buffers; balanced to 591.2 to 614.4 ps at SS and 406.4 to 423.2 ps at FF
                       (run r31: 617.5 to 624.2 ps at SS, 88 buffers)
   balance stage       416 s; lanes' core edges -8.0 to +5.4 ps from the top's boundary registers
                       on the mean of SS and FF (+3.4 to +20.6 ps at SS, -19.3 to +3.0 ps at FF)
                       after six rounds, route offsets counted; 11,562 hold buffers (run r31:
                       11,895); hold left -48.4 ps at FF on 1,714 endpoints (run r31: -64.5)
   shift stage         134 s; 5,756 hold buffers (run r31: 5,981)
   global route        771 s, no overflow, 19.64% of the resources; setup +21.5 ps at SS, hold at
                       FF -39.1 ps on 1,461 endpoints (run r31: -10.8 ps on 6, -88.0 on 1,070)
   first detailed      1,353 s on fourteen threads (peak 21.9 GB), one pass: 38,482 markers
   route
   change after        extracted before the change: setup -42.5 ps at SS on 63 endpoints, hold
   routing, repair     -29.8 / -50.6 ps at SS / FF on 128 / 1,259 endpoints (run r31: -57.9 on
                       101, -71.6 / -107.3 on 450 / 1,368); repair_design 676 buffers on 539 nets
                       (546 slew misses at 10% under the limit; run r31: 320), setup repair to
                       +11.1 ps, 3,131 hold buffers (run r31: 7,412); 3,808 new cells, 107 moved
                       or resized; 99,803 nets to route again
   change after        5,944 s for the stage, the route 90.7 minutes on fourteen threads (peak 24.5
   routing, route      GB), seven passes: 38,482, 7,598, 5,181, 187, 8, 5 and 5 markers (run r31:
                       3 after seven)
   final stage         249 s; extracted setup at SS -80.4 ps on 8 endpoints, met at TT and FF
                       (+98.2 / +176.3 ps); clk_core hold -15.6 / -16.1 / -21.9 ps at SS / TT / FF
                       on 11 / 23 / 31 endpoints
   GDS, picture        20 s, 21 s

The five router markers left: Metal Spacing on M4 between VSS and the first-level clock net of
ingress FIFO 7 entry 1's gate at (514.3, 118.8) um; Metal Spacing on M3 at (492.8, 129.6) and
(493.0, 131.5) um, between the supplies and a net of destination multiplexer 2 and a buffer's
net; a Recheck on M2 at (346.9, 143.1) um; and a **Short** on M4 between VDD and the first-level
clock net of ingress FIFO 7 entry 4's gate at (455.1, 112.0) um. Run r31's three markers were of
the same kind (first-level clock nets of ingress FIFO entries' gates against the supply on M4),
without the short.

Sign-off
--------

``signoff run signoff/elver_dre.toml -j 7 --record`` (main checkout, 69 minutes, beside the
project's checks):

.. code-block:: text

   SIGNOFF FAIL elver_dre (not signed off): 21 passed; failed: lvs, clocks; open: size, routing, ir,
     drc, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The clocks check passed and failed only on its pending row, which had nothing left under it (the
clock slew at TT that run r31 missed is met), and the row went. lvs failed on one short, VDD to
clknet_1_0_0_u_crossbar.g_source[7].u_ingress/g_entry[4].entry_clk, at the router's Short marker;
it has a row again. drc fails on M4.AUX.3 (M4 may not bend) at 2 places at the short and on M4.S.1 at 2 places at
(514.38, 118.78) um, the M4 Metal Spacing marker by ingress FIFO 7 entry 1's first-level clock net;
its row names them now. The routing row names the four markers that the check counts (the Recheck on
M2 is not among them).

Against run r31:

.. list-table::
   :header-rows: 1

   * - item
     - run r31
     - this run
   * - setup at SS, func
     - -71.6 ps on 20 endpoints
     - -80.4 ps on 8 endpoints: select[34] of the crossbar (leaf root 4, clock at 656.7 ps) through
       destination multiplexer 4's select fan-out to its dst_data[109] (leaf root 2, clock at 571.5
       ps); met at TT and FF
   * - clk_core hold at SS / TT / FF, func
     - -14.6 / -14.1 / -11.8 ps on 2 / 2 / 16 endpoints
     - -15.6 / -16.1 / -21.9 ps on 11 / 23 / 31 endpoints (the same in shift), scan links from
       destination multiplexers' dst_data registers into ingress FIFO entries
   * - slew over 0.32 ns, SS / TT / FF
     - 381 / 56 / 77 pins, worst 0.373 ns
     - 145 / 137 / 157 pins, worst 0.539 / 0.546 / 0.567 ns at destination multiplexer 4's AO22
       inputs on the select fan-out
   * - clock slew at TT (60 ps allowed)
     - 102.1 ps on 33 pins
     - met
   * - routing rule markers, shorts
     - 3, 0
     - 5, 1
   * - LVS shorts
     - 0
     - 1
   * - DRC
     - M4.S.1 at 2 places
     - M4.AUX.3 and M4.S.1 at 2 places each, at the short and at the M4 spacing
       marker
   * - IR drop VDD / VSS
     - 2.49 / 2.50%
     - 2.49 / 2.50%
   * - power on the workload (TT)
     - 511.7 mW
     - 511.2 mW

The project's checks
--------------------

``make clocks-final``, ``make area-report``, ``FLAT_SESSIONS=2 make flat-timing``, ``make
hold-summary`` and ``scripts/scan_shift.py elver_dre``, in the main checkout after the top's GDS:

* clocks-final: clk_core through the lanes 651.1 ps at SS (595 allowed; run r31 678.3) and 458.3 ps
  at FF, skew 113.1 and 79.9 ps (100 allowed; run r31 147.1 and 133.1), so the FF rows pass; the
  top's registers alone 538.0 to 630.8 ps at SS (skew 92.7 ps, passes) and 378.5 to 454.9 ps at FF
  (76.4 ps); the lanes' core-edge registers -23.2 to -5.3 ps from the top's boundary registers at SS
  and -6.2 to +24.9 ps at FF (10 allowed; five and six of eight lanes fail); at most 28 registers on
  one clock net. The lane's rows pass.
* area-report: the top's hold-buffer share 10.51% (20,449 buffers, 1,490.7 um2) fails its 10% (run
  r31: 12.74%); SLVT 13.01% of cells passes; 101,594 cells routed, 71.3% utilization. The lane's
  row fails at 9.34%, as in run r29.
* flat-timing: 6 of 6 sessions fail. Func clk_core setup -80.44 ps at SS (8 endpoints), met at TT
  and FF; hold -15.58 / -16.13 / -21.95 ps (11 / 23 / 61 endpoints), the worst inside the top (run
  r31: -15.54 / -27.81 / -28.80 ps on 31 / 211 / 368, the worst from a lane's core edge). Shift hold
  -37.74 / -36.68 / -39.36 ps (12 / 18 / 172 endpoints), the worst from scan_in ports into the
  lanes' chain heads (run r31: -29.41 / -35.06 / -39.09 ps).
* hold-summary: 12 of 18 rows fail; every lane row passes; the top's rows read -15.58 / -16.13 /
  -21.95 ps and the flat rows as above.
* scan shift on the top's final netlist: PASS, 68 of 68 chains shift, longest 5,341 flops, 5,405
  cycles (33 minutes).

What the changes gave
---------------------

* The split took the slow leaves away: leaf 5 of leaf root 4, whose input wire took 61.1 ps at SS in
  run r31 (91.2 ps from the second-level buffer's output to the leaf buffer's output), takes 28.1 ps
  in this run's worst setup path, and clock slew passes.
* The groups came out as balanced: extracted, their means lie within 600.6 to 624.4 ps at SS (23.8
  ps) and 415.8 to 441.1 ps at FF (25.3 ps), where run r31's first-route extraction read 594.8 to
  649.4 ps and 412.7 to 472.0 ps (this run's first route: 604.7 to 630.7 and 418.4 to 454.0 ps).
  Leaf roots 4 to 7 and gate root 4 are still the latest at FF, by 15 to 25 ps.
* With the lanes balanced on the route offsets and both corners, the worst boundary offset fell from
  48.0 ps (FF) to 24.9 ps, and flat func hold at FF from -28.80 to -21.95 ps; the lane-to-top
  paths are no longer the worst.
* Before the change after routing the top missed hold by -50.6 ps at FF on 1,259 endpoints (run
  r31: -107.3 ps on 1,368), and the change added 3,131 hold buffers (run r31: 7,412); the top's
  hold-buffer share fell from 12.74% to 10.51%. Insertion at SS fell from 678.3 to 651.1 ps
  through the lanes.
* Setup at SS did not follow. The worst path (-80.4 ps) is long in its data (about 970 ps from the
  select register through a BUFx2, a BUFx10, a BUFx24 and an AO22 of 263 ps) and loses 85.1 ps to
  the clock: its launch register hangs on one of leaf root 4's latest leaves (656.7 ps at SS, the
  group's mean 613.5 ps) and its capture register on an early leaf of leaf root 2 (571.5 ps, mean
  609.7 ps). The balance evens out the groups' means, not the spread inside a group.
* The slew margin in the change after routing cut the pins over the limit at SS from 381 to 145,
  but the worst rose to 0.567 ns: the repair put a BUFx24 on destination multiplexer 4's select
  fan-out while the new net had no parasitics (EST-0027), and the routed net is slower than it
  counted.
* The route left a short between VDD and a first-level gated clock net of ingress FIFO 7 on M4, at
  a spot of the same kind as run r31's markers; the non-default rule that the tree builder gives
  those nets is the common factor, not proved as the cause.

Other findings
--------------

* A clean clone ran ``make signoff`` (see the README): its top, placed on five threads, is not this
  run's top (31 nets split, groups aimed at 537.4 ps; global route setup +24.6 ps at SS, hold
  -36.4 ps at FF on 338 endpoints): the placement stage takes the make's thread count.
* ``duplicates --change`` found the split's centroid loop repeating the clock-gate clusters' one,
  and the lane's arrival files read in both ``cts_groups.tcl`` and ``balance.tcl``; both are listed
  in the README.
