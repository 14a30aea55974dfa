Elver-DRE interface
===================

This document describes what you see at the ports and registers of ``elver_dre`` and of its partition ``vault_lane``. Every input is sampled, and every output changes, on the rising edge of the clock named for it. Every port except the clocks, the raw resets, ``test_mode``, ``scan_en`` and the scan ports has a register right behind it. Addresses and rules for the relayouts are in the specification.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - Core clock, 1.0 GHz.
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous. Synchronized in clk_core.
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz.
   * - ``prst_n``
     - in
     - 1
     - APB reset, active low, asynchronous. Synchronized in pclk.
   * - ``vclk0`` to ``vclk7``
     - in
     - 1 each
     - Vault clocks, 800 MHz, one per vault controller.
   * - ``vrst0_n`` to ``vrst7_n``
     - in
     - 1 each
     - Vault resets, active low, asynchronous. ``vrstN_n`` goes straight to lane N and is synchronized there in vclkN.
   * - ``scan_clk``
     - in
     - 1
     - Scan shift clock, 100 MHz. Drives every tree when ``test_mode`` is 1.
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` at the clock multiplexers. No register.
   * - ``scan_en``
     - in
     - 1
     - Scan enable of every scan flop and clock-gate test pin. No register.
   * - ``scan_in[67:0]``
     - in
     - 68
     - Chain inputs. Bits [8N+7:8N] belong to lane N, bits [67:64] to the top.
   * - ``scan_out[67:0]``
     - out
     - 68
     - Chain outputs, same grouping. Tied to 0 in the RTL and stitched in the flow.

Descriptor port (clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``desc_valid``
     - in
     - 1
     - A descriptor is offered on ``desc_data``. While ``desc_ready`` is low, ``desc_valid`` and ``desc_data`` may change or be withdrawn.
   * - ``desc_data``
     - in
     - 256
     - Descriptor (format below).
   * - ``desc_ready``
     - out
     - 1
     - Registered. High when the input register is free. A descriptor is taken on every edge with ``desc_valid`` and ``desc_ready`` both high. Low while the core is in reset.
   * - ``desc_done_valid``
     - out
     - 1
     - One-cycle pulse per completed descriptor. There is no back-pressure.
   * - ``desc_done_id``
     - out
     - 6
     - ``id`` of the completed descriptor.
   * - ``desc_done_status``
     - out
     - 2
     - 0 done, 1 rejected at decode, 2 aborted by a vault reset.

Descriptors complete in any order. At most one completion leaves per cycle, and a queue of eight entries keeps completions that arise in the same cycle. Rejected descriptors complete in decode order. Behind the input register, the queue and decode together hold 64 descriptors that are not yet claimed or rejected, so 65 descriptors are taken before ``desc_ready`` stays low (64 counted in ``STATUS[14:8]``). After a core reset, descriptors that were queued or in flight are discarded without a completion.

Host-lock port (clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``lock_req_valid``
     - in
     - 1
     - A host access to the vaults is checked this cycle.
   * - ``lock_req_write``
     - in
     - 1
     - The access is a write.
   * - ``lock_req_addr``
     - in
     - 33
     - Byte address of the access within the group. Bits [32:4] are compared, bits [6:4] select the vault.
   * - ``lock_rsp_valid``
     - out
     - 1
     - High exactly on the cycle in which the answer to a request is present. Not reset.
   * - ``lock_rsp_hold``
     - out
     - 1
     - 1 hold, 0 pass. Valid with ``lock_rsp_valid``. Not reset.

The host drives a request after a clk_core edge and captures the answer on the third edge after it. A request is answered hold when any of these is true at the compare:

* its beat address lies in a valid destination entry,
* it is a write and its beat address lies in a valid source entry,
* the post-reset hold bit of its vault is set.

Otherwise it passes. The host may send a request in every cycle. Requests overlap freely in the pipeline, and each gets its own answer on its own third edge. The answer registers are not cleared by a core reset, so a request answered across a reset is still answered on its third edge, and every request during a core reset is held. After power-up, ``lock_rsp_valid`` and ``lock_rsp_hold`` are unknown until two clk_core edges have passed with ``lock_req_valid`` low.

APB3 port (pclk)
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 select, enable and direction.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address of the register.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid with ``apb_pready``.
   * - ``apb_pready``
     - out
     - 1
     - Ends the access. Every access takes wait states for the handshake to the register file in clk_core.
   * - ``apb_pslverr``
     - out
     - 1
     - Error response, valid with ``apb_pready``.

An access ends with ``apb_pslverr``, has no effect and reads 0 when its address is not a register, when ``apb_paddr[1:0]`` is not 0, when the core is in reset, or when the register file has not served it before the core reset reaches it (clk_core edge 4, see Latencies). An access that the register file served before that edge ends normally, with its data or effect, even when ``apb_pready`` comes after ``core_rst_n`` fell. A write to a read-only register is ignored without an error.

Vault ports (vclkN)
~~~~~~~~~~~~~~~~~~~

Vault N has the ports below, all on vclkN. Every channel follows valid and ready rules: a transfer happens on an edge where both are high, and once valid is offered it stays high with unchanged payload until it is accepted.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - port
     - dir
     - width
     - function
   * - ``vaultN_rd_req_valid``
     - out
     - 1
     - Read request offered. 0 during a vault reset (see Latencies).
   * - ``vaultN_rd_req_ready``
     - in
     - 1
     - The vault accepts the request.
   * - ``vaultN_rd_req_addr``
     - out
     - 26
     - Vault-local beat address (group beat address bits [28:3]).
   * - ``vaultN_rd_req_tag``
     - out
     - 6
     - Tracker entry, 0 to ``TRACKER_DEPTH`` - 1 (31 by default), given out in circular order, which restarts at tag 0 after every reset or flush of the lane. A tag is reused only after its return has been taken.
   * - ``vaultN_rd_rsp_valid``
     - in
     - 1
     - Read return offered.
   * - ``vaultN_rd_rsp_ready``
     - out
     - 1
     - The lane takes the return. 0 during a vault reset (see Latencies). The vault controller shares ``vrstN_n`` and offers nothing during it.
   * - ``vaultN_rd_rsp_data``
     - in
     - 128
     - Returned beat, byte k in bits [8k+7:8k].
   * - ``vaultN_rd_rsp_tag``
     - in
     - 6
     - Tag of the request that the return answers. Returns may come back in any order.
   * - ``vaultN_wr_valid``
     - out
     - 1
     - Write offered. 0 during a vault reset (see Latencies).
   * - ``vaultN_wr_ready``
     - in
     - 1
     - The vault accepts the write.
   * - ``vaultN_wr_addr``
     - out
     - 26
     - Vault-local beat address.
   * - ``vaultN_wr_data``
     - out
     - 128
     - Write data.
   * - ``vaultN_wr_mask``
     - out
     - 16
     - Byte enables, bit k for byte k. Never 0, because a beat with no enabled byte is dropped in the lane.

Each lane has at most ``TRACKER_DEPTH`` reads outstanding and moves one beat per vclk in each direction. The vault controller must drop the engine's outstanding requests and returns when ``vrstN_n`` is asserted.

Descriptor format
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - bits
     - field
     - use
   * - [5:0]
     - ``id``
     - Returned on ``desc_done_id``.
   * - [7:6]
     - ``op``
     - 0 gather, 1 scatter, 2 permute, 3 transpose.
   * - [15:8]
     - ignored
     -
   * - [48:16]
     - ``src``
     - Source byte address. Bits [3:0] must be 0.
   * - [63:49]
     - ignored
     -
   * - [96:64]
     - ``dst``
     - Destination byte address. Bits [3:0] must be 0.
   * - [127:97]
     - ignored
     -
   * - [149:128]
     - ``count``
     - Beats (ops 0 to 2).
   * - [143:128]
     - ``rows``
     - R, rows of 32-bit elements (op 3).
   * - [159:144]
     - ``cols``
     - C, columns of 32-bit elements (op 3).
   * - [175:160]
     - ``stride``
     - Stride in beats (ops 0 and 1). Source pitch Ps in 128-byte units (op 3).
   * - [191:176]
     - ``dst_pitch``
     - Destination pitch Pd in 128-byte units (op 3).
   * - [255:192]
     - ``table``
     - Byte table (op 2). Destination byte k is source byte ``table[4k+3:4k]``.

Registers
---------

The registers sit in clk_core behind the APB bridge, at byte offsets from the block's base. An offset that is not listed ends with ``apb_pslverr``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 36 30

   * - offset
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ``IDENT``
     - RO
     - [31:0] identification
     - 0x4452_4531
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``enable``. When 0, no descriptor is claimed. Descriptors in flight finish and the queue keeps filling. Decode goes on, so a descriptor at the head of the queue that fails decode still completes with status 1 (also during an abort).
     - 0x0000_0001
   * - 0x008
     - ``SETTLE``
     - RW
     - [7:0] settle time in clk_core cycles, taken at each claim
     - 0x0000_0010
   * - 0x00C
     - ``STATUS``
     - RO
     - [7:0] lane ready, [14:8] queued descriptors, [18:16] flights in use, [19] abort in progress, [27:20] post-reset hold bits
     - 0x0000_0000 while the core is in reset
   * - 0x010
     - ``DONE_COUNT``
     - RO
     - [31:0] completions with status 0
     - 0
   * - 0x014
     - ``ERROR_COUNT``
     - RO
     - [31:0] completions with status 1 or 2
     - 0
   * - 0x018
     - ``LAST_ERROR``
     - RO
     - [5:0] ``id``, [9:8] status of the last completion with status 1 or 2
     - 0
   * - 0x01C
     - ``SCRATCH``
     - RW
     - [31:0] no function
     - 0

``STATUS[14:8]`` counts the descriptors in the queue and in decode that are not yet claimed or rejected (0 to 64). A descriptor still in the input register is not counted. Unlisted bits read 0 and ignore writes. The counters wrap. The RW registers change only through an APB write or a core reset.

Partition ports (``vault_lane``)
--------------------------------

The partition has the parameter ``TRACKER_DEPTH`` (32 to 64, 32 by default). Its core edge faces the spine and its vault edge faces the die edge.

.. list-table:: Core edge (clk_core)
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - Core clock (scan_clk in shift).
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous core reset from the top's reset pipeline, registered again inside.
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - As at the top. No register.
   * - ``job_lane_id``
     - in
     - 3
     - Static lane number N.
   * - ``job_valid``
     - in
     - 1
     - A job word is on ``job_data`` for this lane.
   * - ``job_data``
     - in
     - 64
     - Job words 0 to 3 on four consecutive cycles (format below). Word 0 of the next job may follow word 3 on the next cycle. Shared by all lanes.
   * - ``job_flush``
     - in
     - 1
     - Level. Resets the lane's job state through the coupling like a core reset of this lane.
   * - ``job_done``
     - out
     - 1
     - Pulse when the oldest job of the lane is complete (all its beats sent and all its writes accepted).
   * - ``job_lane_ready``
     - out
     - 1
     - Rises after the coupling has released both sides, no read is outstanding and no write is held. Falls only when the coupling resets the lane.
   * - ``xb_src_valid``
     - out
     - 1
     - A beat for the ingress FIFO, sent only with a credit.
   * - ``xb_src_data``
     - out
     - 128
     - Beat.
   * - ``xb_src_dst``
     - out
     - 3
     - Destination lane.
   * - ``xb_src_slot``
     - out
     - 8
     - Destination slot.
   * - ``xb_src_row``
     - out
     - 2
     - Tile row (transpose), else 0.
   * - ``xb_src_tile``
     - out
     - 1
     - The beat belongs to a transpose tile.
   * - ``xb_src_flight``
     - out
     - 2
     - Flight of the job.
   * - ``xb_src_credit``
     - in
     - 1
     - Pulse, one ingress FIFO entry freed. The lane holds eight credits (``INGRESS_DEPTH``) after each reset or flush of its core side, and sends every beat, tile rows included, as soon as it holds a credit.
   * - ``xb_dst_valid``
     - in
     - 1
     - A beat from the crossbar.
   * - ``xb_dst_data``, ``xb_dst_slot``, ``xb_dst_row``, ``xb_dst_tile``, ``xb_dst_flight``
     - in
     - 128, 8, 2, 1, 2
     - Beat and tag, as on the source side.
   * - ``xb_dst_drain``
     - out
     - 8
     - Registered drain pointer, the next slot to drain, 0 after every reset or flush of the lane. The window is [drain, drain + 128) modulo 256.

.. list-table:: Vault edge (vclk)
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``vclk``
     - in
     - 1
     - Vault clock. Replaced by ``clk_core`` inside the lane when ``test_mode`` is 1.
   * - ``vrst_n``
     - in
     - 1
     - Raw vault reset, active low, asynchronous.
   * - ``vault_rd_req_*``, ``vault_rd_rsp_*``, ``vault_wr_*``
     - 
     -
     - As ``vaultN_*`` at the top.
   * - ``scan_in``
     - in
     - 8
     - Chain inputs.
   * - ``scan_out``
     - out
     - 8
     - Chain outputs, tied to 0 in the RTL.

Job words
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - word
     - fields
   * - 0
     - [1:0] op, [30:2] source beat address, [59:31] destination beat address, [61:60] 0, [63:62] flight
   * - 1 (ops 0 to 2)
     - [21:0] count, [37:22] stride (1 for a permute), other bits 0
   * - 1 (op 3)
     - [15:0] R, [31:16] C, [47:32] Ps, [63:48] Pd
   * - 2
     - Byte table. The descriptor's table for a permute, 0xFEDC_BA98_7654_3210 for a gather or scatter, 0 for a transpose.
   * - 3
     - Start slot of destination lane d in bits [8d+7:8d]

The top drives ``job_valid`` only to the lanes that own source or destination beats of the job.

Latencies
---------

The latencies below are counted in edges of the named clock. Edge 1 is the first edge that samples the new level of an asynchronous input, and the claim edge is the clk_core edge on which a claimed descriptor's lock entries become valid.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - from
     - to
     - latency
   * - ``core_rst_n`` asserted or released (edge 1)
     - ``core_rst_n`` of every lane and the top's own reset follow, all on the same edge
     - clk_core edge 4
   * - claim edge
     - participating lanes sample ``job_valid`` high with job word 0, and words 1 to 3 on the next three edges
     - clk_core edge ``SETTLE`` + 2 after the claim edge
   * - ``vrstN_n`` asserted (edge 1)
     - ``vaultN_rd_rsp_ready``, ``vaultN_rd_req_valid`` and ``vaultN_wr_valid`` are 0, until lane N's reset coupling has completed after the release
     - vclkN edge 4

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or resource. Where it says the order is free, your checks must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - Host-lock request compared in the cycle that ends with a claim edge
     - Held if it overlaps the claimed regions, because the claim is bypassed into the compare.
   * - Host-lock request compared in the cycle that ends with a release edge
     - Not held by the released entries.
   * - Host-lock request whose answer the host captures on the claim edge
     - May pass. It counts as passed before the claim, and ``SETTLE`` covers it.
   * - Host-lock request during a core reset, or for vault N before lane N is ready after a core reset
     - Held. Requests for other vaults pass as soon as their own lanes are ready.
   * - Descriptor whose source overlaps the destination of one in flight, or whose destination overlaps either region of one in flight
     - Waits at the head of the queue until the other completes, and holds every descriptor behind it.
   * - Descriptor whose own source and destination overlap
     - Rejected with status 1, except a permute with equal source and destination.
   * - Descriptor that needs a lane that is not ready, or finds no free flight
     - Waits at the head of the queue.
   * - Descriptor offered in the cycle that the queue becomes full
     - Not taken while ``desc_ready`` is low.
   * - Two or more completions in one cycle
     - Queued and sent one per cycle. Their order is free.
   * - ``job_done`` from several lanes in one cycle
     - Each is counted. A descriptor completes when its last lane reports.
   * - Several sources with a beat for one destination
     - One is granted per cycle, round-robin. The order is free, because every beat lands in its own slot.
   * - A transpose tile and single beats for one destination
     - The tile is granted only with all four beats in its FIFO and holds the destination for four consecutive grants.
   * - Beats of two descriptors for one destination
     - A beat of a later descriptor waits until its flight is the oldest with beats at that destination, or the second oldest while the oldest has fewer than 128 beats left to drain.
   * - Vault reset while a descriptor is in flight
     - Every in-flight descriptor completes with status 2 after all lanes are idle. Queued descriptors stay queued.
   * - Vault reset while no descriptor is in flight
     - The lane is not ready until its coupling completes. Nothing else changes.
   * - Core reset and vault reset together
     - Descriptors are discarded without completion, as for a core reset alone.
   * - APB access during a core reset, or not served when the reset reaches the register file
     - Ends with ``apb_pslverr``, no effect, reads 0.
   * - APB access just after ``prst_n`` rises
     - Extended with wait states until the bridge and the register file are back in step.
   * - APB write to ``SETTLE`` while a descriptor settles
     - The running settle time is unchanged. The new value applies from the next claim.
   * - APB write to ``CTRL.enable`` = 0 while descriptors are in flight
     - They complete normally. Claims stop.
