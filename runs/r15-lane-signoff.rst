Lane routed to GDS and its first whole sign-off
===============================================

The lane went through the whole flow on commit 71a4249 with the route settings of commit bd07ab0.
With the register files' pins on the M4 and M5 tracks and the fillers placed after routing, the
detailed router's first pass ran normally on four and ten threads. On four threads each later pass
took about 20 minutes, so the flow pins ten threads and stops after eight passes. The markers fell
slowly and 4,472 remain:

.. code-block:: text

   pass 0  13,214    pass 2  5,484    pass 8  4,471 markers
   2535 violation type: Lef58EolKeepOut      988 violation type: Metal Spacing
    727 violation type: Lef58SpacingEndOfLine 122 violation type: Lef58CutSpacingTable
     72 violation type: Short                  27 violation type: Min Area

Most markers lie on M4 where nets meet the register files' pins, whose row the macros leave open
only on that layer; the M4 use of the lane (37% at global route, 53% on M2) is the next thing to
relieve. The route was made by the same commands as ``flow/scripts/route.tcl`` in a scratch session
(``e3.tcl`` on the stage's input database), then the end of the stage, the final stage, GDS, views
and picture ran from the flow's own recipes. ``signoff run signoff/vault_lane.toml`` ran whole on
that GDS:

.. code-block:: text

   SIGNOFF FAIL vault_lane (not signed off): 9 passed; failed: gatesim, equiv, rtl, crossings,
     placement, macros, grid, antenna, power, corners, parasitics, clocks; open: structure, routing,
     ir, drc, lvs, slack, electrical, record
   fail drop/VSS: 11.081 % (at most 0.5), 77.6 mV at u_vault_side/u_tracker/_08428_ (2.997, 49.68)
   fail hold/shift/SS: -0.067224 ns, scan_in[0] to u_vault_side/u_tracker/g_entry[9].data[83]$_DFF_P_/SI

Every check listed as failed failed only because its pending row had nothing left under it; those
rows went, the unread slot bit got an ``[[allow]]`` entry with its reason, and the run was repeated
with ``--record``, which wrote ``runs/signoff.csv`` (the lane's 14 main figures):

.. code-block:: text

   SIGNOFF FAIL vault_lane (not signed off): 21 passed; failed: record; open: routing, ir, drc, lvs,
     slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   fail pending/*: nothing fails under the pending row vault_lane:record: remove the row

With that row gone, every item that fails stands in the pending list with these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - run r15
   * - cells, synthesized and final
     - about 22,000
     - 37,148 and 45,524
   * - utilization, floorplan and final
     - 52%
     - 52.4% and 58.3%
   * - setup at SS, clk_core / vclk (extracted)
     - 0 ps or better
     - +124.2 / +144.2 ps
   * - func hold at SS / TT / FF
     - 0 ps or better
     - +21.2 / +8.6 / +2.1 ps
   * - clk_core insertion and skew at SS
     - 350 / 80 ps
     - 221.2 / 42.8 ps
   * - vclk insertion and skew at SS
     - 350 / 80 ps
     - 277.0 / 45.3 ps
   * - hold buffers
     - under 8%
     - 8.71% (8,214)
   * - SLVT cells
     - at most 28%
     - 14.2%
   * - static IR drop, VDD / VSS
     - 0.5%
     - 0.54% / 11.1%
   * - power on the workload
     - ``-``
     - 56.6 mW (39.9 mW in the register files)
   * - router markers, DRC markers in the sampled windows
     - 0, 0
     - 4,472, 18
   * - scan shift, 8 chains on the final netlist
     - all shift
     - PASS, 1,302 cycles

Not run here: flat timing and the top's rows of the hold summary, which need a routed top.
