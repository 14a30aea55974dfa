Elver-DRE design review
=======================

The plan was reviewed against the requirements before design work began, and reviewed again when the reset and abort behaviour was worked out. Faults that turned up after both reviews, in unit tests and the first synthesis runs, changed the architecture and are listed in the same form under Found later. Each row below is a fault that was shown with a concrete failing case, with its fix and the test or run that shows the fix. Testbench runs are named by their ``+test`` argument and flow runs by their make target. Where no test exists yet, the row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One ingress register per source is busy through the allocator cycle and the crossing cycle, so a source moves 0.5 beat per core cycle against the 0.8 needed. A 64 KB copy takes about 819 vclk. With one entry behind two boundary registers the rate falls to 0.25.
     - serious
     - Credit-fed ingress FIFO of six entries and a launch register per source, loaded on the grant edge. The FIFO has eight entries since L1.
     - ``+test=workload`` (``relayout_cycles`` at most 600), allocator assertions in ``xb_allocator``
   * - R2
     - A ``fakeregfile_64x64`` pair stores exactly 128 bits, so a FIFO has no room for the routing tag, a command marker or the write mask.
     - serious
     - The FIFOs carry data only. The route sequencer rebuilds each tag from the job, and the writer makes write addresses and masks.
     - every run (each write's address, data and mask against the reference model), ``+test=transpose`` for masks
   * - R3
     - A transpose drained in destination address order puts a tile's four beats 64 slots apart at an 8 KB destination pitch, outside the 128-slot window, and a 128 x 128 transpose takes 635 vclk or more because row 0 of every lane comes from one vault.
     - serious
     - Tile-major send and drain in a diagonal schedule, four consecutive slots per tile, the window checked on the tile's last slot, row addresses from the address generator. The rate of the tile schedule needed L1 as well.
     - ``+test=workload`` (128 x 128 within 600 vclk), ``+test=transpose`` (2,048 x 32 at an 8 KB pitch). The protocol model checks the window with strided beats only.
   * - R4
     - With beat-by-beat round-robin, a refresh stall on one vault lets two sources interleave tile rows at one destination, so the row pairing takes wrong elements.
     - serious
     - A destination is granted to one source for all four beats of a tile.
     - ``+test=transpose`` with random return stalls, tile assertions in ``elv_crossbar`` and ``xb_allocator``
   * - R5
     - A job sent through the outbound FIFO waits behind all the data of the job before, so the read port idles for about 63 vclk between jobs and 4 KB copies run at 0.34 beat per vclk.
     - serious
     - Held-data toggle handshake for the job, the next job held by the reader, slots numbered across descriptors, overlapping descriptors held at claim.
     - ``+test=backtoback`` (read-port gaps, and a descriptor that reads what the one before wrote)
   * - R6
     - Vault 3 is reset alone with 5 beats in its inbound FIFO. The write pointer drops from 45 to 0, four Gray bits change at once, and the core side reads 88 stale entries. A core reset alone drives stale writes out of the outbound FIFO.
     - serious
     - Four-phase reset coupling in each lane. Both sides stay in reset until both have acknowledged, and the top neither grants nor dispatches to a lane that is not ready.
     - ``+test=resets``, ``+test=minreset`` (no vault receives a write that the reference model does not predict)
   * - R7
     - A vault reset returns a done toggle to 0, the core counts the lane as done, and a half-written descriptor completes with status 0. A core reset alone makes the APB toggles replay the last write.
     - serious
     - Toggles under the coupling, status 2 for descriptors on a reset lane, ``apb_pslverr`` for an access that the register file has not served when a core reset reaches it.
     - ``+test=resets`` (status 2), ``+test=apb`` (no register change after a core reset)
   * - R8
     - A host-lock request taken just before a core reset gets no answer. After the reset the table is empty while a lane still holds a write, so a host write that passes can be overwritten.
     - serious
     - Lock pipeline registers without reset, post-reset hold until the lanes are idle.
     - ``+test=lock`` (requests across a core reset), ``make -C murphi`` (pipeline and protocol models)
   * - R9
     - A registered, reset and stitched ``scan_en`` drops inside the lane within one chain length, and a registered ``test_mode`` swings the vclk root multiplexer during shift.
     - serious
     - ``test_mode`` and ``scan_en`` reach their pins through buffers only.
     - Scan shift simulation through every chain. Not written yet.
   * - R10
     - Lanes cut in thirds put about 3,550 um2 of vault-side logic into a 4,150 um2 band (86% before tree, scan and hold cells) and leave the core band at 34%.
     - serious
     - Bands sized by area, about 45 um vault side and 25 um core side, derived again for the chosen depth.
     - ``make lane-floorplan``, ``make lane-check``. No run record yet.
   * - R11
     - About 2,900 boundary bits pass between registers with no logic. At FF each path absorbs about 20 ps of skew, and 50 ps of skew needs about 370 um2 of hold buffers against a cap of about 265 um2.
     - serious
     - Top boundary registers balanced to the lane model's clock arrival within 10 ps at SS and FF, a hold-buffer budget per level.
     - Hold summary per level and flat in ``make signoff``. Not run yet.
   * - R12
     - An in-place 128 x 128 transpose drains destination row 0, beat column 24, at about cycle 100 but reads that address as source only at about cycle 384.
     - serious
     - Overlapping source and destination rejected with status 1, except a permute in place.
     - ``+test=errors`` (overlapping transpose and gather, in-place permute)
   * - M1
     - An answer "three core cycles after the request" allows capture on the fourth edge.
     - minor
     - The host captures the answer on the third edge after it launched the request.
     - Host-lock checker in every run with host traffic, ``+test=lock``
   * - M2
     - 48 tracker entries hold full rate only up to a round trip of about 44 vclk.
     - minor
     - The specification gives the round trip that each depth covers. The default depth is 32 since L3, which covers 28 vclk.
     - ``+test=latency`` (16 KB copy at a round trip of 28)
   * - M3
     - Edge tiles of a transpose written with a full mask overwrite bytes beyond the matrix.
     - minor
     - Write masks from the address generator.
     - ``+test=transpose`` (edge tiles)
   * - M4
     - With one vault clock stopped, every descriptor waits for that lane, and four small ones fill the lock table.
     - minor
     - Dispatch only to lanes that own beats of the descriptor. A stopped vault keeps its lane not ready.
     - ``+test=stopclk``
   * - M5
     - A region past the top of the group wraps and locks nothing, and a zero-length region at 0 locks the whole group.
     - minor
     - Both rejected at decode with status 1.
     - ``+test=errors``
   * - M6
     - The lane's 0.5% share is 3.5 mV, about what a 2.0 mW macro fed by one or two M5 straps drops alone.
     - minor
     - Denser straps over the macros.
     - IR drop check of ``vault_lane`` in ``make signoff``. Not run yet.
   * - M7
     - The top trunk takes about 280 ps of its 300 ps, and the 100 ps skew target puts every top flop at 495 ps or later.
     - minor
     - Both stated in the budgets.
     - Insertion and skew script. Not written yet.
   * - M8
     - In shift, scan_clk reaches the vault flops at about 690 ps, above the functional insertion figures.
     - minor
     - Insertion targets apply to the functional clocks. Hold is summarized for ``shift`` too.
     - Hold summary in ``shift`` at SS, TT and FF in ``make signoff``. Not run yet.
   * - M9
     - Two 64x64 macros side by side put one macro's pins against the other's back, and the middle band is too short for them standing.
     - minor
     - Each FIFO pair is stacked end to end on its short edge with its pins toward the logic.
     - ``make lane-check`` (macro orientation and pin side)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 10 25 22

   * - id
     - failing case
     - severity
     - status
     - fix
     - covered by
   * - S1
     - Lane 0 has many reads outstanding when the core is reset alone. The vault keeps delivering the owed beats, and they land in tracker entries that a new job has reused.
     - serious
     - fixed
     - Through a core-only reset the vault port keeps its outstanding count, finishes the requests that it holds (the offered one and at most one more on each channel) and makes no other, and discards every old return before the lane reports ready.
     - ``+test=resets`` (owed reads across a core reset), ``+test=minreset``, ``make -C murphi faults``
   * - S2
     - Vault 3 is reset alone during an eight-vault gather. The other lanes are left with half a job and no way forward, or the locks are released while they still hold writes.
     - serious
     - fixed
     - The abort sequence stops dispatch on a lane reset, flushes the crossbar and every lane's job state, lets the outstanding vault requests and returns finish, and then ends every in-flight descriptor with status 2 and releases its locks.
     - ``+test=resets`` (vault 3 reset during an eight-vault gather), ``+test=minreset``, ``make -C murphi faults``
   * - S3
     - After a core reset, a 4 x 4 transpose from vault 0 to vault 1 skips six lanes. When each lane counts destination slots itself, the skipped lanes send the next copy's beats with stale slots, outside the window.
     - serious
     - fixed
     - The dispatcher keeps the next slot of each destination lane and sends all eight starting slots with every job.
     - ``+test=resets`` (one tile after a core reset, then a copy), ``make -C murphi faults``
   * - S4
     - vclk5 is stopped and the core is reset. One shared post-reset hold never clears, so host access to all eight vaults stays held.
     - serious
     - fixed
     - One post-reset hold bit per lane, selected by ``lock_req_addr[6:4]`` and cleared when that lane reports ready.
     - ``+test=stopclk`` (core reset with vclk5 stopped)
   * - S5
     - With vclk5 stopped, a descriptor that does not use vault 5 still waits when it shares a lane with a descriptor that does.
     - minor
     - settled in the specification
     - None. Each lane completes its jobs in order, so the hold is specified, and the reference model and the integration notes state it.
     - ``+test=stopclk`` (descriptors that share no lane with the blocked one complete)

Found later
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 10 25 22

   * - id
     - failing case
     - severity
     - status
     - fix
     - covered by
   * - L1
     - With six ingress entries, and a lane that sent a tile only with four credits in hand, the crossbar's unit testbench moved a transpose at 0.45 to 0.73 beat per core cycle against the 0.8 needed.
     - serious
     - fixed
     - Ingress FIFO of eight entries (``INGRESS_DEPTH``). The lane sends each beat, tile rows included, as soon as it holds a credit. The crossbar still grants a tile only with all four rows in the FIFO, on four consecutive cycles.
     - ``+test=workload`` (128 x 128 transpose within 600 vclk), ``+test=transpose``, tile assertions in ``xb_ingress_fifo`` and ``elv_crossbar``
   * - L2
     - Slot aliasing, found by a crossbar unit test. A one-column transpose from lane 0 gives every destination lane 256 beats. A copy dispatched next and started at once by the other lanes has the same slots modulo 256, passes the 8-bit window test and would be written into the transpose's staging entries.
     - serious
     - fixed
     - The dispatcher reports each flight's full destination beat count per lane (24 bits) at dispatch. Per destination, ``xb_flight_order`` keeps the flights in dispatch order with their undrained counts, and a beat enters the window only for the oldest flight, or the second oldest once the oldest has fewer than 128 beats left. Every eligible beat then lies within 160 slots of the drain, and the oldest flight is always eligible, so the window still cannot deadlock. An abort and a core reset clear the orders.
     - ``+test=transpose`` (one-column transpose followed by a copy), the crossbar's assertions, the staging buffer's check against a write into an occupied slot
   * - L3
     - At the first synthesis the lane had 43,200 cells at a tracker depth of 48, 12,100 of them in the tracker, against the planned 22,000.
     - serious
     - fixed
     - ``TRACKER_DEPTH`` 32, the depth nearest to the plan, for about 39,000 cells, under the lane's sign-off ceiling of 44,000. Full rate holds up to a vault round trip of 28 vclk.
     - ``make lane-synth`` (cell count), ``+test=latency`` (copy at a round trip of 28)
   * - L4
     - The top synthesizes to about 60,000 cells against the planned 17,000, with about 40,000 in the crossbar and 12,000 in the control. The planned crossbar needs over 11,000 flip-flops for its ingress FIFOs, launch registers and multiplexer outputs before any logic.
     - serious
     - open
     - None yet. The top exceeds its synthesis ceiling in the sign-off limits (1.5 x 34,000 cells).
     - ``make top-synth`` (cell count)

The lock models also show seven rules that neither review stated: the settle time must cover the host's path, the vault controller must share the vault reset, ``job_lane_ready`` must not follow the outstanding reads, the claim is bypassed into the compare, the hold bits are set ahead of the table clear, the top's copy of ``job_lane_ready`` is cleared by the core reset, and the synchronized core reset lasts at least two edges. With any of them turned off the models find a counterexample. The specification lists these in its section Lock models, each with its testbench case.
