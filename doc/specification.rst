Elver-DRE specification
=======================

Elver-DRE is a near-memory data-rearrangement engine on the logic die of a 3D-stacked DRAM. It serves one group of eight vaults and moves data between them, changing its layout on the way. You hand it a descriptor that names a source region, a destination region and a relayout. The engine reads the source from the vaults, sends every 16-byte beat through a crossbar to the lane of the vault that holds its destination, rearranges it there and writes it back. While a descriptor is in flight its regions are locked, and the host-lock port tells the host switch to hold any host access that falls inside them. The die carries two engines, each serving eight of the sixteen vaults of the stack.

The design is implemented in ASAP7 at 1.0 GHz. Port, register and timing details that you need to drive or verify the block are in the interface description. The integration notes list what the die integrator has to provide.

Structure
---------

The block has one top level, ``elver_dre``, and eight instances of one hardened partition, ``vault_lane`` (``u_lane0`` to ``u_lane7``). Lane N serves vault N.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 25 55

   * - level
     - unit
     - function
   * - ``vault_lane``, vclk
     - vault port
     - Registered read request, read return and write channels, one beat per vclk in each direction. Keeps a count of outstanding reads.
   * - ``vault_lane``, vclk
     - reader and writer (address generator)
     - Read addresses of the lane's source role, write addresses and byte masks of its destination role, in the orders given under Relayouts.
   * - ``vault_lane``, vclk
     - read-return tracker
     - ``TRACKER_DEPTH`` entries of 128 bits in clock-gated flip-flops, written by tag, released in request order.
   * - ``vault_lane``, both
     - inbound and outbound FIFOs
     - 64 beats of 128 data bits each, Gray pointers, one ``fakeregfile_64x64`` pair each.
   * - ``vault_lane``, clk_core
     - job receiver
     - Takes the four job words, keeps the core-side part, and hands the vault-side part to the reader and writer by a held-data toggle handshake.
   * - ``vault_lane``, clk_core
     - route sequencer
     - Pops returned beats in order and attaches the routing tag (destination lane, slot, tile row, flight) from the job.
   * - ``vault_lane``, clk_core
     - byte-permute stage
     - Two-stage 16 x 16 byte crossbar, and the row pairing of transpose tiles.
   * - ``vault_lane``, clk_core
     - staging buffer
     - 128 slots of 128 bits on a ``fakeregfile_128x64`` pair, drained in slot order.
   * - ``elver_dre``
     - descriptor queue and decode
     - Input register, 64-entry circular queue in ``fakeram7_64x256``, decode of regions, errors and per-lane counts.
   * - ``elver_dre``
     - dispatcher and completion
     - Claim, settle, job broadcast, dispatch report to the crossbar, per-lane flight queues, completion queue of eight entries.
   * - ``elver_dre``
     - region-lock table and host-lock pipeline
     - Eight entries, compare of every host access against them in one cycle.
   * - ``elver_dre``
     - crossbar
     - Ingress FIFO of eight entries and launch register per source, flight order per destination, allocator, 8:1 multiplexer per destination, 128 data bits and a 16-bit tag.
   * - ``elver_dre``
     - APB3 bridge and register file
     - pclk bridge, clk_core register file, joined by a held-data toggle handshake.

A beat takes this path. Vault N returns read data with a tag, the tracker stores it and releases it in request order into the inbound FIFO, and the route sequencer tags it and pushes it into the lane's ingress FIFO in the top. The allocator grants it to its destination lane when its slot lies inside that lane's staging window and its descriptor is eligible there. The destination lane permutes it, stores it at its slot, drains it in slot order into the outbound FIFO, and the writer sends it to the vault with its address and mask. The FIFOs carry data only. Every tag is rebuilt from the job on the side that needs it, because beats leave the tracker in request order.

Floorplan and clocking
----------------------

The top is a rectangle of about 2.9:1. A head column of about 50 um at the west end holds the host-facing logic, the descriptor macro and the host, descriptor and APB pins. Lanes 0 to 3 stand in the north row (orientation R0) and lanes 4 to 7 in the south row (MX), with plain 12 um channels between them. A spine of about 60 um between the two rows carries the crossbar, the allocator and the job broadcast. Its height is set by the crossbar, since about 1,140 wires cross the middle of the spine on M4 and M6. Thin strips along the north and south edges hold the top-level buffers of the vault ports. The top routes on M1 to M7 with its supply pins on M7.

A lane is a rectangle of 1.8:1 at 52% starting utilization. The plan put it at about 150 x 83 um, and the top at about 690 x 240 um, for an estimate of 22,000 cells and six macros per lane. The lane synthesizes to about 39,000 cells (see Throughput and sizing), so the floorplan scripts derive both outlines and the lane's bands from the synthesized areas. The bands are sized by area, not in thirds. The vault side holds most of the registers, so it gets the outer band along the vault edge (about 45 um in the plan, where the tracker alone took about 2,450 um2 of flip-flops at a depth of 48). The four FIFO macros stand upright on the core band's top edge, the inbound pair at the west end and the outbound pair at the east end, and the two macros of a pair face each other across a 16 um channel that holds the cells on their pins. A macro blocks M1 to M4, and all its 208 signal pins lie on one 28 um side as 24 nm squares on M4, 96 nm apart. Upright, every pin sits on an M4 track of its own and is reached by an M4 wire along it. Laid on its side, the pins line up along one M4 track, a via from M5 onto a pin leaves less than the M4 minimum area, and the router's patch along the track meets the next pin (see run r26). The inbound pair has its read data at the bottom, toward the core band that reads it, and the outbound pair is turned over so that its read data face the vault band. The core band of about 25 um holds the core side with its boundary registers along the inner edge, and the staging pair stands in it under the outbound pair, read data up toward the drain. Lanes route on M1 to M6 with supply pins on M6, with denser straps over the macros.

The kit's abstract of the 128 x 64 register file starts its M4 supply bars 24 nm from the pin edge, which left a pin beside a bar with no legal via while the staging pair lay on its side (see run r12). The flow places and routes that register file on a run-time copy of its abstract with the bars starting 48 nm further in, written by ``flow/scripts/macro_lef.py``, and sign-off reads the same copy. The register file has no layout, so the copy changes no drawn geometry. The FIFO register files (64 x 64) are routed on the kit's own abstract.

Static IR drop (2% per rail) is shared as 0.5% in a lane and 1.5% in the top. The macro powers used are 1.2 mW (64x64), 2.0 mW (128x64) and 3.5 mW (64x256). A 2.0 mW macro draws about 3 mA, so a lane's 3.5 mV share cannot be met with one or two straps over it.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - mode
     - frequency
     - source
   * - ``clk_core``
     - ``func``
     - 1.0 GHz
     - die clock generator
   * - ``vclk0`` to ``vclk7`` (``vclk`` in the lane)
     - ``func``
     - 800 MHz
     - each vault controller
   * - ``pclk``
     - ``func``
     - 100 MHz
     - management controller
   * - ``scan_clk``
     - ``shift``
     - 100 MHz
     - test pin

Every clock is asynchronous to every other in ``func``. The only crossings are the two Gray FIFOs of each lane, two-flop synchronizers for single bits and toggles, and the two held-data handshakes (the lane's job handshake and the APB handshake), as described in "Clock domain crossing: synchronizers and async FIFOs", section "The standard solution". Each pointer and handshake path is held to one destination period.

The ``clk_core`` trunk runs along the spine from the west edge. Its insertion delay through the hierarchy is at most 595 ps, about 280 ps in the top trunk and 295 ps in a lane, with at most 100 ps of skew, so every top flop is clocked at 495 ps or later. The other domains have at most 350 ps of insertion and 80 ps of skew. Each ``vclkN`` enters from the die edge straight into its lane. About 2,900 bits pass between a top register and a lane register with no logic between them, so the top's boundary registers are balanced to the lane model's boundary-register clock arrival within 10 ps at SS and at FF.

The top's tree is built for its own registers first. Each lane's ``clk_core`` pin then joins the trunk net that lands latest while still early enough for the lane's core-edge registers, which sit a known time behind the pin (written with the lane's timing views), to meet the top's registers, so that its chain of delay buffers stays short, and the balance stage delays each pin with buffers until the two meet within 4 ps on the mean of SS and FF. Once routed, the change after routing measures the groups and the lanes on the extracted wires and takes delay buffers out of, or puts them into, each group's and each lane's chain, so that all meet one aim. A lane's ``vclk`` pin stays on its port. Each clock multiplexer of the top is held in a small fence beside its clock pin, and the test leg of the lane's vault multiplexer joins the ``clk_core`` port net after the trees are built, so that the builder does not balance it against the core registers.

In ``shift``, ``test_mode`` and ``scan_en`` are 1. A multiplexer at the top's clock entry puts ``scan_clk`` on the clk_core and pclk trees. Inside each lane, the vclk root multiplexer selects the lane's ``clk_core`` pin, so scan_clk reaches both trees of a lane from one pin. ``test_mode`` and ``scan_en`` have no register, no reset and no chain position. Each lane has 8 chains and the top 4. Chains never mix clock domains and never end on the first stage of a synchronizer. The insertion targets apply to the functional clocks. Hold is checked in both modes at every corner, because scan_clk reaches the vault flops about 690 ps after it enters the top. A flow stage after the clock tree repairs hold with the shift constraints, since in shift the scan clock reaches a lane's vault registers through its vault multiplexer about 110 ps after its core registers at SS. The shift constraints leave the hold of the crossing endpoints unchecked, as in ``func``, because a scan flop loads its scan input in shift.

Addresses
---------

A byte address within the group has 33 bits. Its beat address g is byte address bits [32:4] (29 bits). The vault of a beat is g[2:0], so consecutive beats lie in consecutive vaults, and the vault-local beat address g[28:3] (26 bits) is what appears on ``vaultN_*_addr``. A region is an inclusive range of beat addresses [base, limit].

Descriptors
-----------

A descriptor is 256 bits wide. Its fields are listed in the interface description. The four operations, with s and d the source and destination beat addresses and i the beat index, are:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - op
     - rule
     - regions (beats)
   * - 0 gather
     - destination beat d + i gets source beat s + i x stride, for i = 0 to count - 1. Stride 0 is allowed.
     - source [s, s + (count - 1) x stride], destination [d, d + count - 1]
   * - 1 scatter
     - destination beat d + i x stride gets source beat s + i. Stride 0 is rejected.
     - source [s, s + count - 1], destination [d, d + (count - 1) x stride]
   * - 2 permute
     - destination beat d + i gets source beat s + i with its bytes rearranged. Destination byte k is source byte table[4k+3:4k]. The descriptor may work in place (s = d).
     - source [s, s + count - 1], destination [d, d + count - 1]
   * - 3 transpose
     - Source matrix of R rows and C columns of 32-bit elements, row r at byte src + r x Ps x 128. Destination row c at dst + c x Pd x 128 holds dst[c][r] = src[r][c].
     - with TR = ceil(R/4) and TC = ceil(C/4): source [s, s + (4 TR - 1) x Ps x 8 + TC - 1], destination [d, d + (4 TC - 1) x Pd x 8 + TR - 1]

Elements are little-endian within a beat (element e occupies bytes 4e+3 to 4e). A transpose reads whole 4 x 4 tiles, so source rows up to the next multiple of four are read and masked at the destination.

Decode rejects a descriptor with status 1 when a source or destination byte address has bits [3:0] set, when count is 0 (ops 0 to 2), for a scatter with stride 0, for a transpose with R or C of 0 or above 4,096, with Ps x 128 < 4C or with Pd x 128 < 4R, when a region limit lies above 2^29 - 1 (it would wrap past the top of the group), and when the source and destination regions overlap, except a permute with s = d. A rejected descriptor claims no lock, uses no lane and completes in decode order. Overlap is rejected because an in-place transpose would read beats that it has already written. For example, in a 128 x 128 transpose lane 0 drains destination row 0, beat column 24, at about cycle 100, but reads source tile column 24 from the same address only at about cycle 384. A permute in place is safe because every beat is written after it has been read.

Relayouts
---------

Each lane works out its own share of a job from the four job words and its lane number. Slots number the destination beats of a lane continuously across descriptors, modulo 256. The dispatcher keeps the next slot of every destination lane and sends the starting slots of all eight lanes with every job (job word 3), so a lane that a descriptor skips never loses count. After dispatch it adds each lane's destination beat count to that lane's next slot, and it reports the full count to the crossbar (see Window progress).

Strided operations
~~~~~~~~~~~~~~~~~~

Let the strides on the two sides be (stride, 1) for a gather, (1, stride) for a scatter and (1, 1) for a permute. On a side with base b and stride x, beat i lies in vault (b + i x) mod 8. The pattern repeats with period p(x) = 8 / gcd(x mod 8, 8), where gcd(0, 8) = 8, so p = 1 when x is a multiple of 8. Lane L owns the beats i = r_L + k p, where r_L is the smallest i in [0, 8) with (b + i x) mod 8 = L. A lane with no such i owns no beat of that side, and otherwise owns floor((count - 1 - r_L) / p) + 1 beats when r_L < count.

Send order
   A source lane reads its beats in ascending i at vault-local address (s + i x_src) >> 3. Beat i goes to lane D = (dv + i x_dst) mod 8, where dv = d mod 8, at slot start[D] + (i >> log2(p_dst)) mod 256.

Drain order
   A destination lane writes its beats in ascending i at address (d + i x_dst) >> 3 with a full mask. Slot order and ascending i are the same order.

Transpose
~~~~~~~~~

A transpose moves 4 x 4 tiles. Source and destination row pitches are multiples of 128 bytes, so all four rows of a tile lie in one source vault and land in one destination vault. With MB = ceil(TR/8) and KB = ceil(TC/8), the tiles move in rounds (m, k), m = 0 to MB - 1 outer and k = 0 to KB - 1 inner, of eight steps each, with sv = s mod 8 and dv = d mod 8.

Send order
   At step t of round (m, k), source lane S sends tile (tr, tc) with tc = 8k + ((S - sv) mod 8), D = (S + t) mod 8 and tr = 8m + ((D - dv) mod 8), if tc < TC and tr < TR. Row j of the tile is read at vault-local address ((s + tc) >> 3) + (4 tr + j) x Ps. The four beats leave the source in row order with no other beat between them, tagged with tile row j and slot base + j.

Drain order
   Destination lane D walks the steps t = 0 to 7 of each round. The tile of step t comes from S = (D - t) mod 8. Its base slot is start[D] plus four times the number of tiles that D received in earlier rounds and earlier in this round (a tile of round (m', k') reaches D when 8m' + ((D - dv) mod 8) < TR, and each such round brings min(8, TC - 8k') tiles). Output beat j of the tile holds elements (e[0][j], e[1][j], e[2][j], e[3][j]) and is written at global beat d + (4 tc + j) x Pd x 8 + tr. Element i of that beat is enabled when 4 tr + i < R, and the beat is skipped (mask 0, still drained) when 4 tc + j >= C.

The eight sources feed eight different destinations at every step, and a tile enters the staging buffer in four core cycles and leaves it in four. A round with a tile rows and b tile columns (a, b at most 8) keeps only b source vaults and a destination vaults busy, so it runs at min(a, b)/8 of the full rate. A 128 x 128 transpose has full rounds. A single 4 x 4 tile runs at one eighth.

Window progress
~~~~~~~~~~~~~~~

A destination lane accepts a beat only when its slot lies inside the lane's window, that is when (slot - drain) mod 256 < 128, where drain is the next slot that the lane will drain. A tile is checked on its last slot and, once granted, holds its destination for four consecutive grants.

The test on 8-bit slots is right only while a beat lies less than 256 slots past the drain pointer. Within one descriptor a source's next beat to a destination lies at most 32 slots past its previous one, but the first beats of a later descriptor can lie any distance ahead. For example, a transpose of one tile column from lane 0 gives every destination lane 256 beats. A copy dispatched next, which the other lanes start at once, then has the same slots modulo 256 as the transpose and would be written into the transpose's staging entries.

The crossbar therefore keeps, for each destination, the flights that have beats there in dispatch order, each with its count of undrained beats. With the last job word of a descriptor the dispatcher reports the flight and its full destination beat count for every lane (24 bits, 0 for a lane without destination beats). Because every lane takes one of two values, the report carries a lane mask, a choice per lane and the two shared counts. Every slot that a destination drains decrements the count of its oldest flight, and a flight whose count reaches 0 leaves the order. A beat may enter the window only when its flight is the oldest at its destination, or the second oldest while the oldest has fewer than 128 beats left. Every eligible beat then lies within 160 slots (128 + 32) of the drain. An abort and a core reset clear the orders.

The window can never deadlock, for this reason. Every source sends in one fixed order, which is increasing in (descriptor, i) for strided jobs and in (descriptor, round, step) for transposes, and every destination numbers and drains its slots in that same order. Take the beat with the smallest undelivered slot of some destination. Every beat that its source sent before it has a smaller slot at its own destination and has therefore been delivered, so it is at the head of its source. Its destination has drained every slot below it, so it lies at the bottom of the window. It can be granted, and the drain pointer then moves on. The flight order does not break this argument, because the oldest flight at a destination is always eligible. When every beat of that flight has been delivered, the destination drains it, and the next flight becomes the oldest. Because a granted beat always has a staging slot, a destination never stalls a granted beat.

Region lock
-----------

Descriptors are claimed in queue order. The head of the queue is claimed when all of these hold:

* ``CTRL.enable`` is set and no abort is in progress.
* A flight slot is free. There are four, and flight f owns lock entries 2f (source region) and 2f + 1 (destination region).
* The new source does not overlap any valid destination entry, and the new destination does not overlap any valid entry.
* Every lane that owns source or destination beats of the descriptor reports ``job_lane_ready``.

A descriptor that cannot be claimed stays at the head and holds every descriptor behind it. The claim writes both entries. The dispatcher then waits ``SETTLE`` core cycles so that host accesses that passed before the claim reach their vaults, and sends the four job words to the participating lanes only. Each participating lane pulses ``job_done`` once per job, in job order. The top keeps a four-deep queue of flight numbers per lane and clears that lane in the flight's lane mask on each pulse. When the mask is empty the descriptor completes with status 0. Both entries are released before its ``desc_done_valid`` pulse.

A source entry holds host writes and a destination entry holds every host access. The host launches a request on a clk_core edge. The request is registered at the pins (edge 1), compared in the following cycle, the answer is registered at the pins (edge 2), and the host captures it on edge 3. The compare uses the table's next state, so an entry that is claimed at edge 2 already holds the request, and an entry released at edge 2 no longer does. A request whose answer is captured on the claim edge itself counts as passed before the claim, which is why ``SETTLE`` must cover the host's path from the capture of a pass to the vault.

After a core reset the table is empty, but a lane can still hold writes from before the reset. Eight post-reset hold bits, one per vault, cover this. They are set while the core reset is asserted, and bit N clears when lane N reports ``job_lane_ready``, so a request for vault N (``lock_req_addr[6:4]`` = N) is held until lane N has finished its last write. A stopped vault clock therefore holds host access to its own vault only. The pipeline registers are not reset, so every request is answered on its third edge, also across a core reset.

Throughput and sizing
---------------------

The block sustains one beat per vclk on all eight vaults at once. A 64 KB relayout is 4,096 beats, or 512 beats per vault, so it needs 512 vclk cycles at full rate and leaves 88 of its 600 vclk cycles for the pipeline from the first read return to the last write. A source must move 0.8 beat per core cycle (800 MHz against 1 GHz).

Each source has an ingress FIFO of eight credit-fed entries (``INGRESS_DEPTH``) and a launch register that is loaded on the grant edge, so a source can be granted in every core cycle. The lane sends every beat, tile rows included, as soon as it holds a credit. The crossbar grants a tile only when all four of its rows are in the FIFO, and then on four consecutive cycles, so the destination receives the rows back to back. The transpose sets the depth. With six entries, and a lane that sent a tile only with four credits in hand, the crossbar's unit testbench moved a transpose at only 0.45 to 0.73 beat per core cycle.

A tracker entry lives for the vault round trip, counted in vclk edges from a read request's handshake to its return's handshake, plus four vclk cycles of port and release registers. Full rate therefore holds while the round trip is at most ``TRACKER_DEPTH`` - 4 vclk cycles. ``TRACKER_DEPTH`` is 32 by default.

.. list-table:: Round trip covered at full rate
   :header-rows: 1

   * - ``TRACKER_DEPTH``
     - largest vault round trip (vclk)
   * - 32 (default)
     - 28
   * - 48
     - 44
   * - 64
     - 60

The job handshake passes the next job to the vault side while the current one runs, and the reader holds it, so the reads of one job follow the last request of the job before without a gap.

The plan gave 22,000 cells to a lane and 17,000 to the top. The first synthesis runs of both levels, whose records are kept in runs/, gave the counts below.

.. list-table:: Cell counts from the first synthesis runs
   :header-rows: 1
   :widths: 30 15 20 35

   * - level
     - planned
     - synthesized
     - largest parts
   * - ``vault_lane``, ``TRACKER_DEPTH`` 48
     - 22,000
     - 43,200
     - tracker 12,100
   * - ``vault_lane``, ``TRACKER_DEPTH`` 32
     - 22,000
     - about 39,000
     -
   * - ``elver_dre`` without the lanes
     - 17,000
     - about 60,000
     - crossbar about 40,000, control about 12,000

The tracker grows with its depth, and 32 is the depth that comes nearest to the plan. The top is far above its plan because the planned crossbar alone does not fit in 17,000 cells. It holds eight ingress FIFOs of eight entries of 144 bits (a beat and its tag), a launch register per source and eight 8:1 multiplexers of 141 bits with their output registers, which alone come to over 11,000 flip-flops. The sign-off limits allow the top's synthesized netlist 1.5 times a ceiling of 34,000 cells, that is 51,000. The top exceeds this, and the overrun is still open.

Resets
------

Every flip-flop has a synchronous reset where it needs one, because no ASAP7 scan flop has an asynchronous one. Each raw reset pin has a two-flop synchronizer in its own domain. The synchronized core reset reaches every lane through a fixed register pipeline, so all lanes leave reset in the same cycle. No port accepts a transfer while the logic behind it is in reset.

The two sides of a Gray FIFO or toggle must never be reset apart, so each lane couples its two domains with a four-phase request and acknowledge in each direction. A reset of either side raises a request that is synchronized into the other side, and both sides hold their FIFO pointers, synchronizer stages, toggles and job state in reset until the other side has acknowledged and released. ``job_lane_ready`` rises only after both sides are released, no read is outstanding and no write is held, and it falls only when the coupling resets the lane. It does not follow the outstanding-read count during normal traffic.

Core reset alone
   The top clears its queue, flights, lock table, counters and registers, and the crossbar clears its FIFOs and flight orders. Descriptors that were queued or in flight are discarded without a completion. The post-reset hold bits are set. An APB access that the register file has not served when the reset reaches it ends with ``apb_pslverr``, and APB accesses during the reset end with ``apb_pslverr``, have no effect and read 0. Every lane resets its core side and, through the coupling, its job state, FIFOs and toggles. The vault port keeps its count of outstanding reads and finishes the requests that it holds, the offered one and at most one more on each channel, and makes no other request. It accepts and discards every return until the count is 0, so an old return can never land in a tracker entry that a new job has reused. The lane reports ready, and its hold bit clears, once it holds no write and the count is 0.

Reset of one vault alone
   Lane N clears its whole vault side, including its offered requests and its outstanding count, and keeps ``vaultN_rd_rsp_ready``, ``vaultN_rd_req_valid`` and ``vaultN_wr_valid`` at 0 from the time the reset has passed the lane's synchronizer until the coupling completes (the interface description gives the cycle). The coupling resets the core side of lane N, and its ``job_lane_ready`` falls. The top sees a lane that was ready fall without a flush and aborts. It stops claiming and dispatching, asserts ``job_flush`` to all lanes for four cycles and clears the crossbar, its flight orders included. A flushed lane behaves as after a core reset, so it finishes the requests that it holds and discards its returns. When every lane used by an in-flight descriptor is ready again, every in-flight descriptor completes with status 2 and releases its locks, the next slots and per-lane flight queues are cleared, and normal operation resumes. Because the locks are released only after all lanes are idle, no engine write lands after the release. Queued descriptors stay queued, and a descriptor whose lanes all reported done before the flush completes with status 0.

APB reset alone
   The bridge clears its state and raises a coupling request toward the register file. It starts no access until the register file has echoed the request and the echo has fallen again, so an access in the first cycles after ``prst_n`` rises is extended with wait states. The register contents are kept.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 15 45 20 20

   * - reset
     - derivation
     - sum
     - minimum
   * - ``core_rst_n``
     - own synchronizer 3 clk_core, pipeline to the lane logic 3 clk_core, two synchronizations of the APB coupling at pclk (2 x 2 pclk), which is longer than the lane coupling (2 x 2 vclk) and than the fall of every lane's ready (about 8 clk_core)
     - 46 ns
     - 5 pclk cycles (50 ns)
   * - ``vrstN_n``
     - own synchronizer 3 vclk, two synchronizations of the lane coupling at vclk (2 x 2 vclk)
     - 7 vclk
     - 7 vclk cycles (8.75 ns)
   * - ``prst_n``
     - own synchronizer 3 pclk, reset register 1 pclk, two synchronizations of the APB coupling at pclk (2 x 2 pclk)
     - 8 pclk
     - 8 pclk cycles (80 ns)

A synchronizer counts three cycles for a raw pin (one to sample, two flops) and two for a coupling level. The post-reset hold bits must not clear before every lane's ``job_lane_ready`` has fallen, which takes about 8 clk_core cycles from the assertion of ``core_rst_n`` (4 to the lane's pin, the lane's input register, its ready register and the top's copy). The hold bits are forced and the top's copy of the ready bits is cleared for the whole reset, so the 50 ns minimum covers this. Every clock of the domains involved must run during the reset. Pulses shorter than the minimum lengths in the table are not allowed. The host-lock pipeline needs the synchronized core reset on at least two consecutive edges (see Lock models).

Second review
-------------

A second review of the plan found five cases, settled as follows.

1. Old vault reads returning into reused tracker tags after a core reset alone. Through any coupling that is not a vault reset, the vault port keeps its outstanding count, finishes the requests that it holds and makes no other, and discards every old return before the lane reports ready.
2. One vault reset leaving the other lanes stuck and releasing locks early. The abort sequence above flushes every lane, lets the outstanding vault requests and returns finish, and only then ends the in-flight descriptors with status 2 and releases their locks.
3. A lane that a descriptor skips losing count of destination slots. The dispatcher keeps the next slot of every destination lane and sends the starting slots with every job.
4. One stopped vault clock blocking host access to all eight vaults after a core reset. There is one post-reset hold bit per lane, selected by ``lock_req_addr[6:4]`` and cleared when that lane reports ready.
5. A stopped vault also holding descriptors that do not use it. A stopped vault holds every descriptor that uses it, and also every later descriptor that shares a lane with a blocked one, because each lane completes its jobs in order. A descriptor that shares no lane with a blocked one completes while a flight slot is free and the queue head can be claimed. The reference model follows this rule.

Lock models
-----------

Two Murphi models check the region lock before and beside the RTL. ``make -C murphi`` generates each verifier with rumur, compiles it with ``cc -O2 -mcx16`` and runs it on four threads. ``make -C murphi faults`` turns off one design rule at a time and checks that the model finds a counterexample for each.

The protocol model (``murphi/lock_protocol.m``) follows the messages of two lanes, four beat addresses (vault = address mod 2), two flights and four fixed descriptors. D0 copies beat 0 to beat 1, D1 copies beat 3 to beat 2, D2 copies beat 2 to beat 0 within lane 0 and skips lane 1, and D3 moves beats 1 and 0 to beats 2 and 3, crossing both ways. D0 and D1 can be in flight together, while D2 and D3 overlap them and must wait. The model contains the host accesses, submission, claim, settle, dispatch, reads, returns, routing, crossbar grants inside the window, drain, writes, job completion in order, release, one core reset, one vault reset with its abort, and the couplings. A message that a state does not expect fails an assertion. It checks ownership (no host write passes while a live descriptor may still read the address, no host access passes into a claimed destination or while an engine write to the address is pending, no engine write lands after its descriptor was released), data (every read return and drained beat pairs with the job beat it belongs to, a written beat still equals its source, and a completed descriptor's destination equals its source), order (``job_done`` pops the head of the lane's flight queue) and deadlock freedom. Host accesses and resets are bounded, so the model has no cycle, and any end state in which a descriptor has not ended is reported as a deadlock.

The pipeline model (``murphi/lock_pipeline.m``) steps clk_core edge by edge with two lanes, four addresses and two flights. It holds the reset pin, the two-flop synchronizer, the reset pipeline to the lanes, the lock table with claims and releases, the request and answer registers, the post-reset hold bits, the top's copy of ``job_lane_ready`` and each lane's coupling, write activity and ready register. It checks that every request is answered on its third edge and never otherwise, that no request that overlaps a claimed region passes once the claim edge has passed, and that no request for a vault passes from the edge at which a core reset clears the table until that lane's write path is empty after the reset.

.. list-table:: Model results (rumur 2025.02.02, four threads)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - lock_protocol
     - 14,067,942
     - 53,697,065
     - about 65 s
     - no error
   * - lock_pipeline
     - 448,723
     - 75,778,128
     - about 116 s
     - no error

Each counterexample that the models found with a design rule turned off is listed below. Each one is a testbench case.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 22 40 38

   * - rule turned off
     - what fails
     - rule kept
   * - settle covers host accesses (protocol)
     - A host write to a source beat passes, the descriptor is claimed and dispatched, and the engine reads the beat before the write lands.
     - ``SETTLE`` must exceed the host's path from capturing a pass to the vault.
   * - port kept through a core reset (protocol)
     - Lane 0 has a read outstanding when the core resets. The return arrives after the lane forgot the read.
     - Case 1 of the second review.
   * - post-reset hold (protocol)
     - Lane 0 offers a write of D2 to beat 0, the core resets, and a host read of beat 0 passes before the write lands.
     - Post-reset hold bits.
   * - abort waits for the lanes (protocol)
     - During D0, lane 0 has its vault reset while lane 1 offers D0's write. The abort releases the locks at once, and the write lands after the release.
     - Case 2 of the second review.
   * - slots from the dispatcher (protocol)
     - After D2 (lane 0 only), lane 1 tags its beat of D3 for lane 0 with a stale slot outside lane 0's window. Nothing can be granted and the model deadlocks.
     - Case 3 of the second review.
   * - vault controller shares the vault reset (protocol)
     - Vault 0 is reset with a read outstanding and later returns it to a lane that no longer expects it.
     - The vault controller must drop the engine's requests with ``vrstN_n`` (integration).
   * - sticky ``job_lane_ready`` (protocol)
     - Lane 0 issues a read, its ready follows the outstanding count and falls, and the top aborts D0 without any reset.
     - Ready falls only when the coupling resets the lane.
   * - compare against the next table (pipeline)
     - A request is compared in the cycle before a claim edge against the old table and passes, and the host captures the pass after the claim.
     - Bypass of the claim into the compare.
   * - pipeline registers not reset (pipeline)
     - A request registered just before the core reset is cleared and gets no answer on its third edge.
     - No reset on the lock pipeline registers.
   * - hold bits set ahead of the table (pipeline)
     - With the hold bits set by the same reset stage that clears the table, a request compared in the first reset cycle sees an empty table and clear hold bits and passes.
     - The hold bits are set from the synchronizer output, two cycles before the table clears.
   * - top's ready copy cleared by reset (pipeline)
     - The top's copy of ``job_lane_ready`` still shows the lane ready from before the reset when the reset ends, and the hold bit clears while the lane still holds a write.
     - The core reset clears the top's copy of ``job_lane_ready``.
   * - core reset of two synchronized cycles (pipeline)
     - A reset seen on one edge only leaves a cycle between the synchronizer stage and the pipeline stage in which the hold bits are not forced, so they clear on the old ready.
     - The synchronized core reset lasts at least two edges.

Decisions taken in the models
   The protocol model abstracts the settle time. A claimed descriptor is dispatched only after every host access that passed before the claim has landed, and the pipeline model and the integration rule for ``SETTLE`` carry the rest. The vault controller is assumed to share ``vrstN_n`` with its lane. The coupling of a lane that lost its vault is released only after the top has seen the lane's ready fall, which holds in the hardware because the coupling takes at least two vclk and two clk_core synchronizations while the top reacts within three core cycles. The crossbar is held clear for the whole flush. A ``job_done`` that reaches the top during an abort is counted normally. Vault returns arrive in request order, as they leave the tracker. The pipeline model samples the reset pin on clk_core edges and starts with the pipeline registers empty.

What the models leave out
   Both models are reduced to two lanes, four beat addresses and two flights. The protocol model has no cycle timing, tracker tags, Gray FIFOs or APB, merges an offered read with its acceptance, runs single-beat stride-1 jobs only (no scatter, permute or transpose address rules), uses a one-entry ingress FIFO and a window of two of four slots without the crossbar's flight order (two flights of single beats cannot put a beat a whole slot cycle ahead of the drain), allows two host accesses, one core reset and one vault reset per run, and no stopped clock. Deadlock freedom is therefore shown only with every clock running and every reset ending. The pipeline model has single-beat regions, no settle counter, no host path to the vault and no power-up unknowns, and it reduces each lane to its coupling, its write activity and its ready register. The testbench covers these parts.

Verification
------------

The reference model (``model/elv_ref_pkg.sv``) applies descriptors to a sparse image of the eight vaults and gives the expected status, regions and written beats with masks. The self-checking top-level testbench is written from this specification. Its workload run moves a 64 KB relayout of each kind and prints ``FIGURE relayout_cycles N``, the largest over the three of the vclk0 cycles from a relayout's first read return to its last write, which must be at most 600. The lane is tested where it stands, by the top's testbench. Figures that rest on the macros' typical-only Liberty, which sign-off derates by 10%, are estimates.
