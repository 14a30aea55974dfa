Top clock tree trials
=====================

These runs took the top from placement through the clock tree in a scratch copy of the flow, on the
lane's clock-tree-stage views (``build/vault_lane/early``), between commits 4fab41f and 7b1568d. They
decided how the top's tree is built. None reached routing.

Placement first stopped in its setup check, because the lanes' timing views check each chain input
against the lane's clock whatever scan_en is:

.. code-block:: text

   Untimed: u_lane7/scan_in[7]
   Error: place.tcl, 38 64 endpoints, clocks or loops fail check_setup

The top's func constraints now give ``scan_in`` an arrival on clk_core, beside the existing bound.
The top then placed with clk_core at +56 ps (fenced clock multiplexers) and +41 ps (without).

The first tree kept the lanes as sinks. OpenROAD 26Q2 no longer takes ``-insertion_delay``
(``STA-0562``) and reads the lanes' clock-tree paths from their views by default. The builder
balanced every top register to a lane's own insertion, so the top was clocked late everywhere, and
hold repair did not converge:

.. code-block:: text

   lane pin u_lane0/clk_core   SS 520.7 ps   FF 363.1 ps
   hold buffers 14713, 1072.6 um2, 8.17% of the standard-cell area
   clk_core  hold SS -65.4 ps (1242 endpoints)   FF -47.8 ps (2433 endpoints)
   vclk0..7  hold SS -199.0 ps (137 endpoints each)

The clk_core misses are scan inputs between registers behind clock gates and registers on the
ungated branch, about 97 ps apart. The vault misses are the vault inputs, whose budget counts from
the vault clock at the die edge while the lanes clock their vault registers some 300 ps later at SS;
the flow now leaves them out of hold repair and they stand in the pending list.

The second tree left the lanes off and hung each lane's pin on an early tree net (the top's
registers averaged 618 ps at SS, and every lane took a level-1 net at 384 to 387 ps). The top's own
tree was no faster: the multiplexer, now fenced beside its pin, drives about 340 um of wire to the
tree's root in the middle of the die, and that net and the first buffer each take about 250 ps at
SS. Hold repair then added 16,823 buffers (9.05%) and left -196.7 ps at SS, and the balance stage
stopped at the buffer limit:

.. code-block:: text

   [ERROR RSZ-0060] Max buffer count reached.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - lanes as sinks
     - lanes hung early
   * - top registers' clk_core arrival at SS
     - 495 to 595 ps
     - about 750 ps
     - 618 ps (mean)
   * - hold buffers, share of cell area
     - under 10%
     - 8.17%
     - 9.05%
   * - worst clk_core hold at SS after repair
     - 0 ps or better
     - -65.4 ps
     - -196.7 ps

Neither tree is usable. The plan's trunk along the spine from the west edge has to be built by the
flow itself, with placed buffers from the multiplexer to taps beside each lane and the crossbar's
clusters, before the builder makes the leaf trees. That is open.
