Decode fix for the widest transposes, clock check in every shift session, both levels rebuilt
=============================================================================================

Commit 534950e, main checkout on a new machine with an empty build folder:
``make lane-gds lane-views lane-route-image``, then ``make top-gds top-route-image``,
``signoff run signoff/vault_lane.toml -j 6 --record`` beside the top's flow,
``signoff run signoff/elver_dre.toml -j 8 --record`` and the project's checks. The flow's files are
those of commit 11684c7; the commits after it change only documents.

Why
---

A transpose with C of 4,093 to 4,096 (TC = 1,024) never completed. Decode loaded each destination
lane's beat count for the crossbar's flight order from ``{cols_m1[11:2] + 10'd1, 2'd0}``, whose sum
is self-determined at 10 bits, so TC = 1,024 gave a count of 0 and the flight order never entered
the flight (commit 4cda0e4 widens the sum to 11 bits). The other sums of decode and dispatch were
read at the largest legal fields: the slot counts are modulo 256 by design, the limit adds keep 30
bits and the pitch check 16, and dispatch only concatenates fields.

Flat timing read the shift constraints without holding the clock gates' SE pins at 0, so the lanes'
tracker entries and the top's ingress FIFO entries got no active clock edge and no check, without a
warning. Every shift STA session now holds the gates open, and stops when a register gets no active
clock edge (commits 7d86602 and 11684c7).

The bench
---------

The bench's errors run ends with a 1 x 4,096 transpose (Ps 128, Pd 1) and a noisy 8 x 4,093 one,
checked against the reference model. Built with Verilator 5.046 outside ``signoff`` on the decode
of commit c6278ef, the run fails (watchdog at 40 us, no completion); with the fix it passes, each
transpose idle after about 5.24 us.

``make mutants`` and ``signoff run signoff/vault_lane.toml --only lock,design,bench,coverage``
(both now in CI): coverage 100% of lines and branches at the top (1,496 and 645) and in the lane (722
and 323); mutants at the top 30 of 30 and 19 of 20 in control logic, the survivor being mutant 101,
which the writer proof covers. ``.ci/run`` on a fresh clone of 534950e with an empty home: "ci: 7
passed, 0 failed", 24 min 48 s.

The clock check
---------------

The check's first form asked ``sta::is_clock`` of every register clock pin. On the lane's clock-tree
database with the shift constraints and the gates left held it passed, while ``report_checks``
found no path from a tracker entry: the clock network ignores constants, and the ICG with SE held
at 1 still passes the clock's falling edge to its rising-edge registers. It now calls a register
clocked when one of its outputs has an arrival. On the same database, in ``openroad`` and in
``sta``:

.. list-table::
   :header-rows: 1

   * - session
     - registers without an active clock edge
   * - lane clock tree, shift constraints, gates held by scan_en
     - 4,096 of 9,102 (every tracker entry): the session stops
   * - the same with the gates' SE held at 0
     - 0 of 9,102
   * - the same in func
     - 0 of 9,102

In the flow: the lane's shift stage and its six views pass it (9,102 registers), and the top's shift
stage (16,124 registers).

The lane
--------

Every stage ran, on this machine for the first time. Stage times: placement 265 s, clock tree 187
s, shift 77 s, global route 230 s, detailed route 3,600 s, the change after routing 3,913 s (11
surplus vault-input hold cells out; 0 markers after its route), clock-slew swap 91 s (one driver,
54.9 ps at TT after), final 100 s, views 220 s. Its databases differ from run r29's (the detailed
route took 3,600 s against 3,160 s and the change after routing 3,913 s against 4,415 s).

The lane's sign-off run: **SIGNOFF PASS, 27 checks** (16 min 31 s). Setup +12.0 ps at SS; hold in
func +24.2 / +11.0 / +2.4 ps and in shift +8.8 / +7.8 / +2.4 ps at SS / TT / FF; IR drop 0.43%;
47,446 placed cells, 58.9% utilization; clock slew 54.9 ps; 0 router markers, DRC and LVS clean;
57.04 mW.

The top
-------

.. list-table::
   :header-rows: 1

   * - stage
     - run r35
     - run r34
   * - synthesis, placement
     - 158 s, 617 s
     - (taken as it stood), 706 s
   * - clock tree
     - 469 s; 34 wide nets split; groups aimed at 514.4 ps (mean of SS and FF)
     - 622 s; 72 split; aimed at 501.6 ps
   * - balance
     - 390 s; 11,405 hold buffers; hold at FF -38.7 ps on 1,563 endpoints (placement estimates)
     - 429 s; 11,220; -61.2 ps on 1,799
   * - shift
     - 124 s; 4,777 hold buffers
     - 141 s; 5,885
   * - global route
     - 513 s; no overflow; setup +22.4 ps at SS, hold -43.0 ps at FF on 536 endpoints
     - 769 s; no overflow; +30.2 ps, -29.3 ps on 475
   * - first detailed route (one pass)
     - 521 s; 29,447 markers
     - 612 s; 31,199
   * - change after routing, repair session, on the extraction
     - before: setup -46.5 ps at SS on 10 endpoints, hold -53.1 ps at FF on 1,478 and -19.9 ps at SS
       on 109; 564 slew buffers (426 violations), 1,839 hold buffers, no pin left to mend; 4,193 new
       cells; the second slew repair found 5 violations
     - before: -45.1 ps, -45.5 ps on 671; 705 slew buffers, the hold repair stopped with RSZ-0064
       and 536 mending cells; 2,778 new cells
   * - the change's detailed route
     - 1,679 s with the repair session; 31,032 markers after the first pass, 1 after the seventh
     - 1,910 s; 33,967, 1 after the seventh
   * - final stage, extracted
     - setup -20.2 ps at SS on 3 endpoints; hold +14.8 / +7.3 ps at SS / TT and -2.0 ps at FF on 3
       (ingress FIFO 7's in_beat into its entries)
     - setup -48.0 ps on 24; hold +10.4 ps at SS, +0.3 ps at FF

The marker left is a Metal Spacing on M4 between VDD and a net of destination multiplexer 0 at
(438.9, 130.9) um.

The top's stages from floorplan to GDS took 4,760 s (1 h 19 min).

Sign-off run of the top
-----------------------

**SIGNOFF FAIL**, 22 checks passed (55 min); failed: drc, clocks; open: size, routing, ir, slack,
electrical. Levels passes (the lane's run had finished), and power is 509.4 mW with each lane
counted at the 57.04 mW of its own run.

* clocks fails only because nothing fails under its pending row: the clock slew at TT is met (run
  r34: 61.3 ps at two pins). The row was taken out after the run.
* drc: two markers of M4.S.1 at (438.97, 130.92) and (438.97, 130.94) um, at the router's one
  marker, in 390 of the die's 1,950 windows. A pending row went in after the run.
* slack: setup -20.2 ps at SS on 3 endpoints, from ``u_crossbar.select[59]`` through destination
  multiplexer 7 to its ``dst_data[13]``; hold met at SS and TT, and -2.0 ps at FF on 3 endpoints in
  func and in shift, from ingress FIFO 7's ``in_beat[111]`` into its ``entry[1119]``.
* electrical: slew over 0.32 ns at 18 / 8 / 13 pins at SS / TT / FF in both modes, worst 0.349 ns.
* routing: one marker, Metal Spacing on M4 between VDD and a net of destination multiplexer 0.
* ir: 2.49% on VDD and 2.50% on VSS, as in runs r29 to r34; size: 66,753 cells.

The project's checks
--------------------

``make checks`` ran its targets in order up to the top's scan shift; flat timing
(``FLAT_SESSIONS=2 scripts/flat_timing.sh``) started beside the scan-shift simulation, and the
four-state simulation, the area report, the writer proof and the hold summary ran after it as
separate make targets.

* Floorplan and scan checks of both levels: pass. Scan shift: 8 of 8 lane chains and 68 of 68 top
  chains (longest 5,341 flops, 5,405 cycles, 1,789 s). Four-state: 30 and 14 control outputs known
  after reset, RTL and synthesized. Writer proof: pass.
* ``clocks-final``: FAIL. The lane passes (clk_core 222.9 ps with 44.8 ps of skew at SS, vclk 296.4
  and 64.5 ps). The top's registers reach 662.3 ps at SS (595 allowed) with 61.4 ps of skew; through
  the lanes 673.0 ps and 72.1 ps at SS, 473.1 and 83.0 ps at FF; the lanes' core edges sit -4.9 to
  +13.2 ps from the top's boundary registers at SS (two lanes over 10 ps) and -0.5 to +43.5 ps at FF
  (six over).
* Flat timing: FAIL, 4 of 6 sessions, each with all 88,932 registers clocked. func setup -20.16 ps
  at SS on 3 endpoints; func hold -34.37 ps at FF on 613 endpoints, from the lanes' core-edge
  registers (``u_lane0`` ``xb_dst_drain[0]``) into the top's drain registers; shift hold -5.90 ps at
  SS on one endpoint (``apb_pslverr`` to its port), +2.67 ps at TT, -34.37 ps at FF on 526 endpoints.
  Run r34's shift sessions timed no gated register.
* Hold summary: FAIL, 5 of 18 rows; every lane row passes; the top's rows fail at FF in both modes
  (-2.03 ps); flat func at FF and flat shift at SS and FF fail.
* Area report: FAIL on both hold-buffer shares, lane 9.34% (10,020 buffers) and top 10.26% (19,807
  buffers, 1,443.9 um2; run r34 9.88%); SLVT 13.67% and 13.04%; 100,497 top cells.

What it decided
---------------

* The decode fix lets the widest transposes complete, and the bench keeps two of them in its errors
  run.
* With the clock gates open and every register clocked, flat shift timing at FF shows the same
  lane-to-drain hold misses as func (-34.37 ps); at SS it misses one output port by 5.9 ps.
* The new top meets its clock-slew limit and closes setup to -20.2 ps on 3 endpoints, while its
  lane boundaries at FF spread further (+43.5 ps) and its hold-buffer share went over 10%.
