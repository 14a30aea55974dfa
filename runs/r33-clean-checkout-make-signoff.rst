``make signoff`` from a clean checkout, end to end
=================================================

Commit df60466, ``make signoff NUM_CORES=5 JOBS=5`` in a clean clone of the repository whose build
folder was kept from earlier attempts while its checkout was laid anew at each commit. Every
stage of both levels was up to date by the content of its inputs, so the make went straight to
``signoff run signoff/vault_lane.toml -j 5``, ``signoff run signoff/elver_dre.toml -j 5`` and
``make checks``. It ran for 195 min 49 s and ended with exit status 2, since both sign-off runs
and four of the checks fail; it is the first time that the target has run from end to end.

How the clone's databases were made
-----------------------------------

The stages ran in the same clone, at earlier commits whose stage inputs have the same content as
df60466's:

* the lane through its detailed route at 94875fd, on four threads (``NUM_CORES=4``);
* the lane's change after routing, clock-slew swap, final stage, GDS and views, and the top from
  synthesis through global route, at 5ca38aa and d8cea58, on five threads;
* the top's first detailed route, its change after routing (16 router markers after seven
  passes), final stage and GDS at 7091c38, on five threads.

Before commit ce91418 a stage took the make's ``NUM_CORES`` as its thread count, and the stage
hashes did not record it. Some stages' results follow the thread count, so these databases are not
run r29's lane and run r32's top. Compared file by file with run r34's lane (eight threads, the
same databases as run r29's): the clone's lane floorplan, grid, placement and shift stage are the
same bytes, and its global-route stage's database is the first that differs; the top's placement
on five threads differs from run r32's on ten. That is why this run's figures differ from the
recorded runs' (the ``record`` check below).

Sign-off runs
-------------

Lane: **SIGNOFF FAIL**, 26 checks passed. electrical fails on one pin's slew at SS, in both modes:
0.3297 ns against 0.32 at the A pin of ``eco_chain_head_613203``, a delay cell that the lane's
change after routing puts in front of a chain head. Run r29's lane passes all 27 checks.

Top: **SIGNOFF FAIL**, 20 checks passed; failed ``levels`` (the lane's report says FAIL) and
``record`` (setup slack +0.0135 ns against run r32's recorded -0.0804, wire length 1.0675e6 um
against 1.2063e6: this is not run r32's top); open (items under ``signoff/pending``): size, routing,
ir, drc, lvs, slack, electrical.

* Slack: setup met at every corner (+13.5 ps at SS); hold -31.1 / -27.9 / -25.2 ps at SS / TT / FF
  on 16 / 18 / 77 endpoints in func and the same in shift, the worst from ingress FIFOs' launch
  registers into FIFO entries' SI pins.
* Electrical: slew over 0.32 ns at 13 / 12 / 14 pins at SS / TT / FF, worst 0.3286 / 0.3242 /
  0.3326 ns at destination multiplexer 3's A1 pins (run r32: 145 / 137 / 157 pins, worst 0.567 ns).
* Routing: 15 router markers, 7 of 10 routing items failing, among them four shorts: VDD and the
  root net of ingress FIFO 2 entry 7's gated tree on M4 at (439.0, 148.2) um, VSS and ingress FIFO
  2's ``in_beat[0]`` on M4 beside it, and VDD and two signal nets (``net10419`` and a net of
  destination multiplexer 3) on M3. LVS finds them as two shorted groups (VDD with the gated tree's
  root net and both M3 nets; VSS with ``in_beat[0]``), and DRC finds M4.AUX.3 (M4 may not bend) at
  4 places at the M4 pair.
* IR drop 2.49% on VDD and 2.50% on VSS (1.5% allowed), the same as run r32's: the grid and the
  lanes' footprints are the same.
* Size: 66,739 cells against the ceiling of 51,000 (the same synthesized netlist as run r32).
* Passed among others: clocks (13 of 13), gate-level simulation (24 of 24), equivalence,
  crossings, structure, grid, power (509.6 mW), parasitics, corners, macros, constraints, mutants.
  100,207 placed cells, 14,024.8 um2 of cells, 71.3% utilization.

The project's checks (``make checks``)
--------------------------------------

* Floorplan and scan checks of both levels: pass.
* ``clocks-final``: FAIL. The lane passes (clk_core 217.8 ps and 39.6 ps of skew at SS, vclk 296.2
  and 64.6 ps). The top's own registers reach 645.9 ps at SS (595 allowed) with 65.5 ps of skew;
  through the lanes 675.9 ps and 96.2 ps at SS, 443.1 and 47.5 ps at FF; the lanes' core edges sit
  -33.1 to -5.5 ps from the top's boundary registers at SS (six of eight over 10 ps) and -5.6 to
  +17.7 ps at FF (two over).
* Scan shift: 8 of 8 lane chains (1,302 cycles) and 68 of 68 top chains (5,405 cycles, 2,174 s)
  shift correctly on the final netlists.
* Four-state: 14 and 30 control outputs known after reset, RTL and synthesized, at both levels.
* Flat timing: FAIL, 4 of 6 sessions. func hold -31.13 / -27.90 / -25.22 ps at SS / TT / FF on 17 /
  18 / 77 endpoints (the top's own paths, as the top's sign-off run reads them); shift hold passes
  at SS and TT (+22.91, +5.93 ps) and misses at FF by 8.88 ps on 12 endpoints; every vault clock
  meets hold (+2.97 ps at FF).
* Hold summary: FAIL, 10 of 18 rows; every lane row passes (func +26.88 / +11.11 / +2.97 ps, shift
  +17.23 / +11.11 / +2.97 ps at SS / TT / FF); the top's six rows and flat func at every corner and
  flat shift at FF fail.
* Area report: FAIL. Hold-buffer share 9.34% of the lane's cell area (10,022 buffers; under 8%
  allowed) and 10.20% of the top's (19,618 buffers, 1,430.2 um2; under 10% allowed); SLVT 13.67% and
  13.21% of cells (28% allowed); utilization at floorplan 52.4% for the lane.
* Writer proof: the proof passes and its two wrong variants fail, as they must.

What it shows
-------------

The target runs end to end from a clean checkout and its stages are taken by content: no stage
ran again when the checkout moved from 7091c38 to df60466. But a rebuild made on other thread
counts is another layout, with its own misses: here the top met setup and nearly the slew limit
where run r32 did not, and its route left four shorts where run r32's left one. Since ce91418 every
flow stage runs on a fixed thread count, recorded in the stage hash through ``flow/scripts/kit.tcl``;
run r34 rebuilds both levels that way.
