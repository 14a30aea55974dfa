Elver-DRE integration notes
===========================

Elver-DRE is one hard macro, ``elver_dre``, a rectangle of about 2.9:1, and the die carries two of them, each beside the eight vault controllers that it serves. ``make signoff`` builds its GDS, DEF, netlist, SPEF and SDC, and the LEF and Liberty of its partition ``vault_lane`` (see Hand-off views). The LEF and Liberty of ``elver_dre`` itself are not built. These notes list what you must provide around it. Port functions are in the interface description, and the reasons behind the numbers are in the specification.

Placement and pins
------------------

Place the block so that its west edge faces the host switch and the management controller. The host-lock, descriptor, APB, core clock and reset pins, and the top's four scan chains, are on the west edge. The ports of vaults 0 to 3 are on the north edge and those of vaults 4 to 7 on the south edge, each in front of its own lane, so each vault controller should abut the block at its lane. Each ``vclkN`` enters from the die edge straight into lane N.

The block routes on M1 to M7 and has its supply pins on M7. Its static IR-drop share is 1.5% in the top and 0.5% in each lane, out of 2% per rail, so the die grid must deliver the supply at the M7 pins within the rest.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - from
     - notes
   * - ``clk_core``
     - 1.0 GHz
     - die clock generator
     - Enters at the west edge. The block's tree takes at most 595 ps to the deepest flop.
   * - ``vclk0`` to ``vclk7``
     - 800 MHz
     - vault controller N
     - Each must be the clock of the controller that drives ``vaultN_*``, at the pins of lane N.
   * - ``pclk``
     - 100 MHz
     - management controller
     -
   * - ``scan_clk``
     - 100 MHz
     - test pin
     - Used only with ``test_mode`` = 1.

All clocks are asynchronous to each other, and you need no phase relation between them. The block crosses between them only through its own synchronizers, Gray FIFOs and handshakes. Use the constraint files ``constraints/elver_dre.func.sdc`` and ``constraints/elver_dre.shift.sdc``. They declare no clock groups and hold every crossing to one destination period with ``set_max_delay -ignore_clock_latency``, so your own crossing checks see every path.

The external I/O budgets assumed by the block, against the clock at the port registers, are:

.. list-table::
   :header-rows: 1

   * - interface
     - input and output delay outside the block
     - minimum delay
   * - host lock
     - 650 ps of the 1.0 ns cycle
     - 40 ps
   * - descriptor
     - 450 ps
     - 40 ps
   * - vault ports
     - 500 ps of the 1.25 ns cycle
     - 40 ps
   * - APB
     - 4 ns of the 10 ns cycle
     - 40 ps

The vault ports reach the lanes through buffers only, and the registers behind them are the lanes' own, which the lanes clock some 300 ps after ``vclkN`` enters the block at the slow corner. The budgets above count from the clock at the block's pin, so a vault input launched 40 ps after the edge misses hold at its lane register by about that clock delay, and the sign-off report of the top shows it. Either your vault controller launches its data after the lanes' register clock, or the block's edge strip must delay each vault input. This is open; see the README.

Resets
------

All four reset pins are active low and asynchronous. Each has its own synchronizer inside the block, so you can assert and release them at any time and in any order. Every clock of the domains that a reset touches must run for the whole minimum length. At power-up you must assert every reset, each vault reset included, for at least its minimum length, because the lane's reset coupling starts from an unknown state until both of its domains have been reset once.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clocks that must run
   * - ``core_rst_n``
     - 5 pclk cycles (50 ns)
     - clk_core, pclk, every vclk whose lane must reset
   * - ``vrstN_n``
     - 7 vclk cycles (8.75 ns)
     - vclkN, clk_core
   * - ``prst_n``
     - 8 pclk cycles (80 ns)
     - pclk, clk_core

``vrstN_n`` must also reset the engine port of vault controller N. The lane forgets its outstanding reads when its vault is reset, so the controller must drop every request and return of the engine port while ``vrstN_n`` is asserted and must not return them afterwards.

A core reset discards every queued and in-flight descriptor without a completion, so your descriptor source must resubmit them. A vault reset ends every in-flight descriptor with status 2 on ``desc_done_status``, and leaves queued descriptors queued. Their destinations may be partly written, so resubmit them as needed. A permute in place (s = d) that a core reset discards or a vault reset aborts may leave its region partly permuted, with no record of which beats, so it must not be resubmitted as it stands. The same holds for one whose completion was still queued at a core reset. An APB access that the register file has not served when the core reset reaches it ends with ``apb_pslverr``.

Stopped vault clocks
--------------------

You may stop ``vclkN`` while the rest of the block runs, for example while vault N is in self-refresh. The lane keeps its state and continues when the clock returns. While vclkN is stopped:

* Descriptors that use vault N wait. Lanes complete their jobs in order, so every later descriptor that shares a lane with a waiting one also waits. Descriptors that share no lane with a waiting one complete as long as a flight slot is free and the descriptor at the head of the queue can be claimed. Four waiting descriptors use all four flight slots and hold every descriptor behind them.
* After a core reset, lane N stays not ready until vclkN runs again. Host accesses to vault N are held for that time, and those to the other vaults pass as soon as their own lanes are ready.
* A vault reset of any lane starts an abort that finishes only when every lane used by an in-flight descriptor is ready again. If vault N is used by one of them, the abort, and with it every claim, waits for vclkN.

A vault reset needs vclkN running for its minimum length, so stop the clock only with ``vrstN_n`` released or held for longer than that.

Host-lock timing
----------------

The host switch sends the address of every access headed for the vaults of this group on ``lock_req_*`` after a clk_core edge and must capture ``lock_rsp_*`` on the third edge after it. Requests can be sent in every cycle. A held access must be retried with a new request. The block leaves 350 ps inside its boundary on each side of this path, so the host switch's arbiter has the 650 ps above.

``SETTLE`` (reset 16 clk_core cycles) sets the delay from a claim to the first job word (the interface description gives the exact cycle). Program it to at least the number of clk_core cycles from the edge on which the host switch captures a pass to the acceptance of that access by its vault controller. An access that is slower than that can land after the engine has read the region.

After power-up, ``lock_rsp_valid`` and ``lock_rsp_hold`` are unknown until two clk_core edges have passed with ``lock_req_valid`` low. Hold ``lock_req_valid`` low for that time, which the core reset covers.

Scan
----

In shift mode drive ``test_mode`` and ``scan_en`` to 1 and run ``scan_clk``. The block then puts scan_clk on its core, APB and vault trees. Neither pin has a register, so they must be stable before the first shift edge. There are 68 chains, ``scan_in[8N+7:8N]`` and ``scan_out[8N+7:8N]`` for lane N and ``scan_in[67:64]`` and ``scan_out[67:64]`` for the top. The lane chains are on each lane's vault edge and the top's chains on the west edge. No chain mixes clock domains and none needs a lockup latch. The chains of a lane are 1,237 or 1,238 flops on its vault tree and 969 or 970 on its core tree. The flow repairs hold in shift at the slow and fast corners; the README gives the state of the sign-off in that mode.

Hand-off views
--------------

``make signoff`` builds the views below. Each level's files lie in ``build/<level>/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - GDS
     - ``6_final.gds`` of each level. The top's merges the lane's. The register files and the RAM are empty cells, because the kit ships no layout for them.
   * - DEF and database
     - Routed ``6_final.def`` and ``6_final.odb`` of each level. The top's DEF gives its outline and pins.
   * - LEF
     - ``vault_lane`` only (``vault_lane.lef``). The top's LEF is not built.
   * - Liberty
     - ``vault_lane`` only, at SS, TT and FF, in ``func`` (``vault_lane_<corner>.lib``) and ``shift`` (``shift/vault_lane_<corner>.lib``). The top's Liberty is not built.
   * - netlist
     - Verilog gate-level ``6_final.v`` of each level.
   * - SPEF
     - Extracted parasitics ``6_final.spef`` of each level.
   * - SDC
     - ``constraints/elver_dre.func.sdc``, ``constraints/elver_dre.shift.sdc``, ``constraints/vault_lane.func.sdc`` and ``constraints/vault_lane.shift.sdc``, and the ``6_final.sdc`` that the flow writes for each level.
   * - pictures
     - Routed layout of each level, ``reports/<level>_route.png``.

``make lane-views`` builds the partition's LEF and Liberty alone. Figures in the Liberty that rest on the SRAM macros' typical-only models, which sign-off derates by 10%, are estimates.
