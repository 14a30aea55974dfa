Top through the flow on the trunk
=================================

This run took the lane and the top through ``make`` in the working build folder, from commit
2cca4f1 to a4bcb86. The top's stages after placement were run several times while their scripts
changed; each attempt is listed with what stopped it. The figures of the last attempt are the
ones in the README.

Lane rebuilt
------------

The lane's detailed route ran again from its committed stage (2,935 s on ten threads), since run
r15 had routed it in a scratch session. It ended with the same figures: 4,472 router markers in
the sign-off run, the same arrival file (core edge 166.7 ps after the pin at SS) and the same
sign-off verdict (22 checks pass; routing, LVS, DRC, IR drop, slack and electrical open, with
r15's figures). ``runs/signoff.csv`` keeps the r15 row.

Top clock tree
--------------

The top placed in 891 s. The tree stage then built the trunk of run r16 on this placement:

.. code-block:: text

   Groups before balance: 349.5 to 548.0 ps at SS
   Groups after round 2: 535.9 to 552.4 ps at SS, 18 buffers added
   Hung u_lane0/clk_core on clk_trunk_1_0_3_net, 338.9 ps at SS

The first attempt repaired hold in the tree stage, before the lanes were delayed to their
boundary, and inserted 14,219 buffers (12,141 endpoints, most of them the lanes' core edges); it
also used LVT delay buffers and RVT gates, which left the gated registers 60 ps ahead of the
ungated ones at FF while level at SS. It was stopped. The tree stage now repairs setup only, and
every cell on the top's clock paths is SLVT.

The balance stage first measured every delay size on every lane with a full timing update, two
to three minutes a buffer, and was stopped. It now measures the sizes once and fills each lane's
shortfall in two rounds:

.. code-block:: text

   BUFx2_ASAP7_75t_SL ahead of u_lane1: 28.7 ps
   Round 1: 14 lane delay buffers
   Round 2: 2 lane delay buffers
   u_lane7: 265 top registers at 562.7 ps, lane pin 387.4 ps, core edge -8.6 ps from the top's

The clock report on the balanced database (``scripts/clock_report.tcl`` with
``CLOCK_DB=build/elver_dre/5_balance.odb``, placement estimates):

.. code-block:: text

   clk_core   SS         16021     530.8     551.6     582.4      51.6
   clk_core   FF         16021     364.2     382.9     424.1      59.9
   PASS  clk_core through lanes at SS   insertion 592.2 ps (595 at most)
   PASS  clk_core skew through lanes at SS 61.4 ps (100 at most)
   FAIL  boundary of u_lane1 at FF      300 top registers at 388.3 ps, lane pin 271.7 ps and its core-edge registers 374.7 ps, +13.6 ps apart (10 at most)
   FAIL  boundary of u_lane5 at FF      298 top registers at 387.7 ps, lane pin 273.9 ps and its core-edge registers 376.9 ps, +10.8 ps apart (10 at most)

Every lane's boundary is within 10 ps at SS (1.3 to 8.5 ps), and six of eight at FF.

Hold
----

The balance stage's hold repair found 10,864 endpoints and inserted 11,333 buffers, leaving
-51.5 ps at SS (573 endpoints) and -41.9 ps at FF (1,875). The misses are scan inputs between a
register on an ungated leaf tree and the next one behind a clock gate (1,542 of 1,815 at FF),
inputs from the host-lock and descriptor ports, and the descriptor macro's write data. A second
repair on a copy of that database (50 passes) reached -19.5 ps at FF with 6,006 more buffers.

The first shift stage inserted 2,998 buffers, among them chains of about 60 on each held APB
request bit, where the pclk tree clocks the bridge some 450 ps before the core tree clocks the
register file in shift. At global route those chains broke the bits' functional bound:

.. code-block:: text

   path delay                       -903.3     -56038.4         75

and the global-route stage's own hold repair inserted about two buffers every ten iterations
against 9,388 endpoints; after 20 minutes it was stopped. The shift constraints now leave the
held request's and response's data inputs without hold (their chains keep theirs), and the top
has a global-route stage without hold repair. The shift stage then inserted 1,572 buffers and
met shift hold (+27.3 ps at SS, +10.0 ps at FF).

Global route
------------

No overflow (19.4% of the resources used, M4 28.8%, M6 23.9%). Before repair, setup at SS was
-68.6 ps (27 endpoints) and hold at FF -85.7 ps (4,055 endpoints); after setup repair:

.. code-block:: text

   clk_core  setup SS   -6.1 ps (1 endpoint)
   clk_core  hold  SS  -55.5 ps (707 endpoints)
   clk_core  hold  FF  -85.7 ps (4,077 endpoints)

On the global route's wires, the trunk's root net, which also feeds the eight gate roots,
takes 130 ps to the first level-1 buffer at SS (35 ps at placement), and a gate's last leaf
wire up to 92 ps at FF (35 ps at placement), so the gated and ungated groups drift apart. The
gates want a trunk branch of their own; that and the scan inputs across groups are open.

Detailed route
--------------

The first detailed route (ten threads, eight passes, the lane's stage) finished its first pass in
21.5 minutes with 32,031 markers and then stopped:

.. code-block:: text

   Error: net18968 1 pin not visited #guides = 17
   Error: checkConnectivity break, net net18968
   [ERROR DRT-0206] checkConnectivity error.

The net's unvisited wires lie at x 34.3 um, y 239.4 um, on the descriptor macro's pin row, and the
router had warned for all 521 of the macro's pins that no track passes through their centre
(DRT-0419): the macro stood 12 nm off the M4 and M5 tracks. The floorplan now moves it onto them
by less than a track, as the lane does for its register files, and the top repeats from its
floorplan. It also gives the eight gate roots one buffer of their own on the trunk's root net,
and routes on fourteen threads for three passes.
