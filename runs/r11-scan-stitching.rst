Scan chains stitched by placement
=================================

The first lane placement with ``flow/scripts/scan.tcl`` (commit 01c2f3b before its fix) stitched
eight chains, five on the vault tree and three on the core tree, and ended chain 0 on the first stage
of a Gray-pointer synchronizer:

.. code-block:: text

   Scan chain 0: 1237 flops of _2864_, from u_vault_side/u_tracker/g_entry\[2\].data\[83\]$_DFF_P_
     to u_inbound.u_rd_gray_sync.meta\[2\]$_DFF_P_

The database escapes the brackets of a bus bit, and the name match for a first stage allowed only
plain brackets. The floorplan check shared the same match and passed. With the match fixed, the
check fails on the database of that run, and the new placement moves the stage off the end:

.. code-block:: text

   FAIL  scan chains   8 chains, 9096 flops chained, 0 left out {chain 0 ends on synchronizer stage
         u_inbound.u_rd_gray_sync.meta\[2\]$_DFF_P_}
   Scan chain 0: 1237 flops of _2864_, ... to u_inbound.wr_gray\[4\]$_SDFF_PP0_

The scan shift simulation then found the buffer that fed each chain end from its tie cell still
driving a dead net named after the port, so the written netlist drove ``scan_out`` twice. Stitching
now removes that buffer and the tie cell. On the placed lane of commit 2112850 the simulation passes:

.. code-block:: text

   scan-shift: PASS, 8 of 8 chains shift correctly, longest 1238 flops, 1302 cycles, 30 s

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - chains ending on a first stage
     - 1
     - 0
   * - drivers on each ``scan_out`` in the netlist
     - 2
     - 1
   * - lane chains (vault, core)
     - 5 of about 1,237 and 3 of about 970 flops
     - the same
   * - lane placed WNS, clk_core / vclk
     - +189.2 / +149.2 ps
     - +189.2 / +149.2 ps
