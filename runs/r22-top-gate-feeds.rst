Top gate roots on buffered feeds, far leaf registers regrouped, setup margin at the global route
================================================================================================

This run repeats the top from run r20's placement with ``make -f flow.mk top-gds`` at commit
aa46f57, on the lane of run r15, with eight threads (fourteen in the detailed route, as pinned). It
reached the GDS; no sign-off run was made on it, since run r23 followed within the hour on the same
files with one more change.

What run r20 showed
-------------------

The worst hold path of run r20 (-222.1 ps at FF, extracted) captured at
``u_crossbar.g_source[3].u_ingress/entry[431]``, whose clock came 272 ps after the launching
register's. Two wires made up most of it, both read from the extracted database:

* the gates' trunk buffer at the centre of all 64 clock gates drove one net to the eight gate roots,
  225 um wide; its branch into FIFO 3's first balance buffer took 174.7 ps at FF;
* the last leaf net of ``g_entry[2]`` ran 182 um to one register (147.8 ps at FF).

A walk over every register clock pin of run r20's final database showed 256 pins more than 60 um
from their driver, all behind the gates of FIFOs 3 and 7: the tree builder shares a gated net's
registers out among its leaves by count, and where a FIFO entry's registers lie in two clumps some
leaves drive across the gap.

.. code-block:: text

   distance to the driving buffer   0-20 um  20-40  40-60  60-80  80-100  100-120  120-140  140-200
   register clock pins (run r20)     15,368    471     19      6      78      119       44        9

Changes (commit aa46f57)
------------------------

* ``flow/elver_dre/cts.tcl``: the gates' trunk buffer now stands beside the trunk's root, and each
  FIFO's gate root gets a feed of its own with a repeater every 50 um at most.
* ``flow/elver_dre/cts.tcl``: after the tree builder, each register more than 40 um from its leaf
  buffer moves to the nearest leaf of the same tree within 40 um, or joins a group that gets a leaf
  buffer of its own, fed from the tree's root net through a repeater every 50 um; leaf buffers left
  without a load are removed. In this run 276 registers were over 40 um; 20 moved to a nearer leaf,
  and the other 256 formed 16 groups of 16 (one for each entry of FIFOs 3 and 7), fed over 86 to
  107 um; 48 idle leaf buffers went.
* ``flow/elver_dre/grt.tcl``: the setup repair between the two global routes aims 40 ps past zero
  (``-setup_margin 40``).

Clock tree and balance
----------------------

.. code-block:: text

   Groups before balance: 446.7 to 575.4 ps at SS (run r20: 425.0 to 601.2)
   Groups aim at 640.7 ps at SS, 65.3 ps later, for the latest lane
   Groups after round 3: 634.4 to 645.3 ps at SS, 0 buffers added

Lanes 3 and 7 again found no trunk net in time and hang 147.3 um from theirs. The balance stage's
hold repair started from -65.7 ps at FF on 11,620 endpoints (run r20: -119.9 ps on 15,617), inserted
12,272 buffers (13,782) and stopped (RSZ-0064) at -42.9 ps with 1,916 endpoints left (-104.7 ps,
1,736). The shift stage added 1,610 buffers and met shift hold (+10.0 ps at FF).

Global route
------------

.. code-block:: text

   first route   setup clk_core  -186.4 ps  TNS -27,261.7   469 endpoints (SS)
                 hold  clk_core  -103.2 ps  TNS -64,593.6 2,591 endpoints (FF)    run r20: -244.4, 4,591
   repair        repair_design 307 buffers on 192 nets (slew), 14 resized
                 repair_timing -186.4 -> +40.1 ps (margin 40): 93 buffers, 158 cells resized
                 (116 to a faster Vt), 11 cloned, 12 pin swaps; 411 new and 138 changed cells
                 legalized, every other cell locked
   second route  no overflow, usage 19.9%
                 setup clk_core   +17.3 ps                                        run r20: -37.9
                 hold  clk_core   -55.0 ps  TNS -41,341.8 2,327 endpoints (FF)    run r20: -250.1, 5,865

The worst hold path on the first route now launches at a gated entry of FIFO 2 and captures at an
ungated register of the same FIFO: the gated branch came 150 ps earlier than the ungated one at FF,
where at placement the groups stood within about 30 ps of each other at FF. A probe of this run's ``5_shift.odb``, routed
globally in a session of its own with the stage's layer reserves, read each group's mean clock
arrival on both estimates:

.. code-block:: text

   group mean at SS            placement estimate      global route
   ungated leaf trees           631.8 to 644.2 ps      606.0 to 702.5 ps
   gated groups                 639.3 to 651.6 ps      623.0 to 680.6 ps

The route moved the groups by -30 to +59 ps against each other; run r23 balances the groups on the
route's offsets.

Detailed route and final database
---------------------------------

Four passes in 4,142 s: 31,473, 4,869, 3,498 and 120 markers. The hold change after routing was off
(``TOP_HOLD_ECO=0``; the stage now runs in two sessions, and with the change off both pass the
database on). Extracted (``build/elver_dre/reports/6_final_*``):

.. code-block:: text

   corner   setup clk_core               hold clk_core
   SS        -38.1 ps, TNS  -224.2, 21    -65.4 ps, TNS  -7,799.8,   673    run r20: -189.4, 353
   TT       +103.5 ps                     -64.0 ps, TNS -24,474.0, 1,654    run r20: -209.2, 1,705
   FF       +147.7 ps                     -61.9 ps, TNS -47,591.9, 2,656    run r20: -222.1, 4,392

Worst hold fell from -222.1 to -65.4 ps. Setup at SS still fails by 38.1 ps, on a crossbar select
register whose QN drives an INVx1 (186 ps) into the destination multiplexers: the repair had met it
on the second route's estimates (+17.3 ps) but not on the extracted wires.

Next
----

* Balance the groups on the global route's offsets (run r23).
* Repair setup and hold on the extracted wires of the detailed route, as a stage of its own.
