# Elver-DRE

Elver-DRE is a near-memory data-rearrangement engine for one eight-vault group of a 3D-stacked DRAM
logic die, in ASAP7 at 1.0 GHz. A descriptor names a source and a destination region and one of three
relayouts (strided gather or scatter, a byte permutation within 16-byte beats, or a transpose of
32-bit element tiles). The engine reads the source from the vaults, routes every beat through an
8x8 crossbar to the lane of its destination vault, rearranges it there and writes it back, while a
region-lock table tells the host switch to hold accesses that fall inside a region in flight. The top
level `elver_dre` holds the APB3 register file, the descriptor queue, the lock table and the crossbar,
and eight copies of the hardened partition `vault_lane` (`u_lane0` to `u_lane7`) each serve one vault
with its own 800 MHz clock. The specification is `doc/specification.rst`, the ports and registers are
in `doc/interface.rst`, and integration notes are in `doc/integration.rst`.

![Routed vault lane of run r35: the six register files stand upright in facing pairs, two at the west end and four at the east end, among the standard cells](doc/images/vault_lane_route.png)

The picture is the routed lane of run r35, drawn by `flow/scripts/image.tcl` and
`flow/scripts/layout_image.py` (`make lane-route-image`). `doc/images/elver_dre_route.png` is the
routed top of run r36 (`make -f flow.mk top-route-image`), `doc/images/elver_dre_place.png` the
placed top of run r09 and `doc/images/vault_lane_place.png` the placed lane. All are generated files,
copied from `build/<level>/reports/`.

## Status

The design is **not signed off**. The RTL is frozen (see below; one change since), and the testbench
covers every line and branch of both levels. The lane goes through the whole flow to GDS and
hand-off views. Its register files stand upright in facing pairs under a denser grid (the study of
run r26), and two stages after routing mend what run r28's sign-off found at its own cells: surplus
hold cells come out of the vault read-response inputs (11 in run r35), a delay cell goes in front of
seven chain heads and a buffer in front of scan_out[5], the lane is routed again on its guides to
zero markers, and clock drivers move to SLVT for clock slew (one in run r35). `signoff run` on its
GDS ends in **SIGNOFF PASS (27 checks, run r35)**; the project's own area report still fails the
lane's hold-buffer share (9.34% against 8%).

The top has its own clock trunk (runs r16 to r19): an H-tree of placed SLVT buffers from the clock
multiplexer to eight taps along the spine, leaf trees below the taps and behind the clock gates,
groups balanced by measured delay buffers on their global-route offsets, and the lanes' clock pins
hung on the trunk net that lands latest while still early enough and balanced to the top's edge
registers. After the first detailed route, the change after routing trims every group's and lane's
delay chain to one aim on the extraction and takes surplus hold buffers out, and a touch-up stage
splits a slow clock net, mends the last hold misses and routes the top again. **The lane's figures
are those of run r35** (commit 534950e: the decode fix for transposes with C of 4,093 to 4,096, see
RTL freeze, and every shift timing session with the clock gates held open and a stop for any
register that gets no active clock edge), built from an empty build folder; its sign-off run ends in
**SIGNOFF PASS (27 checks)**. **The top's figures are those of run r36** (commit 23313d7), rebuilt
from its clock-tree stage on run r35's placement. The top's sign-off run ends in **SIGNOFF OPEN, 25 checks passed, none failed**:
setup -11.7 ps at SS on 3 endpoints (run r35: -20.2 ps on 3), hold met at every corner in both
modes, slew over the limit at 2 pins at SS (worst 0.338 ns; run r35: 18 / 8 / 13 pins, 0.349 ns),
IR drop 2.49% / 2.50%, and size; routing, DRC, LVS, clocks (the clock slew at TT among them), levels and power (509.2 mW) pass. Every miss stands in `signoff/pending`. Figures come from
the runs in `runs/index.rst`, each at the commit named there.

`make signoff` has run from end to end in a clean checkout once (run r33, commit df60466), on stages
made before the thread counts were pinned. Run r35 ran the same targets in the main checkout from an
empty build folder, with `make checks` split so that flat timing could start beside the scan-shift
simulation.

| target | specification | measured | run |
|---|---|---|---|
| 64 KB relayout, vclk0 cycles from first read return to last write | at most 600 | 537 (worst of gather, permute, 128 x 128 transpose) | r13, `+test=workload` |
| read-port idle cycles between jobs | 0 | 0 | r13, `+test=backtoback` |
| coverage from the bench, lines / branches | 90% | 100% / 100% at both levels (top 1,496 lines and 645 branches, lane 722 and 323) | r35, `make ci` |
| mutants caught, all / control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (the survivor, mutant 101, proved equivalent in `formal/`) | r35, `make ci` |
| lane cells | about 22,000 (ceiling 44,000) | 37,148 synthesized, 47,446 routed | r35 |
| top cells | about 17,000 (ceiling 51,000) | 66,753 by the sign-off run (buffers and ties aside), 99,244 routed, over the ceiling | r36 |
| SRAM macros | 49 | 49 (six per lane, one at the top) | r15 |
| lane setup at SS, clk_core / vclk | 0 ps or better | +12.0 ps at SS by the sign-off run (vault_rd_rsp_data[23]), after the change after routing took 11 surplus hold cells out of the vault inputs | r35 |
| top setup / hold, extracted | 0 ps or better | clk_core setup -11.7 ps at SS on 3 endpoints (select[43] through destination multiplexer 5), met at TT and FF; hold met at SS, TT and FF in both modes (sign-off run); the vault clocks meet setup and hold; pclk met; run r35: setup -20.2 ps on 3, hold -2.0 ps at FF on 3 | r36 |
| clk_core through the hierarchy, extracted | 595 ps, skew 100 ps | 645.6 and 70.3 ps at SS, 436.6 and 36.2 ps at FF (`make clocks-final`); the top's registers alone 624.2 ps with 48.9 ps of skew at SS; run r35: 673.0 and 72.1 ps at SS, the top's registers 662.3 ps | r36 |
| lane hold, func, SS / TT / FF | 0 ps or better | +24.2 / +11.0 / +2.4 ps by the sign-off run | r35 |
| lane hold, shift, SS / TT / FF | 0 ps or better | +8.8 / +7.8 / +2.4 ps by the sign-off run; +17.03 / +11.00 / +2.44 ps by the hold summary | r35 |
| lane insertion / skew, clk_core and vclk | 350 / 80 ps | 222.9 / 44.8 and 296.4 / 64.5 ps at SS, extracted; clock slew 54.9 ps at TT after the clock-slew stage (60 allowed) | r35 |
| top clk_core groups after balance, SS | 495 to 595 ps | groups aimed at 505.6 ps on the mean of SS and FF by the clock-tree stage; on the first detailed route's extraction the clock trim brought them to an aim of 506.7 ps, their SS means 586.5 to 613.9 ps by its own estimate (the changed nets without wires) | r36 |
| lane boundary balance at SS | within 10 ps | extracted, -21.4 to +0.9 ps at SS (six lanes over 10 ps, late) and -1.6 to +14.0 ps at FF (lane 6 over) (`make clocks-final`; run r35: -4.9 to +13.2 and -0.5 to +43.5 ps; run r34: -22.5 to -0.6 and -0.8 to +28.4 ps) | r36 |
| hold-fix buffers | under 8% (lane), 10% (top) | 9.34% lane, 10,020 buffers, over (run r35); 9.72% top, 18,639 buffers, 1,358.8 um2, passing (run r35: 10.26%; run r34: 9.88%) | r36 |
| SLVT share | at most 28% | 13.67% of the lane's cells (run r35), 13.11% of the top's | r36 |
| static IR drop, lane | 0.5% | 0.43% (sign-off run) | r35 |
| router and DRC markers | 0 | lane: 0 router markers, DRC and LVS clean in the sign-off run (run r35); top: 0 router markers after the touch-up route's eighth pass, DRC clean in its 390 windows and LVS clean in the sign-off run (run r35: one router marker, two M4.S.1) | r36 |
| scan shift | every chain | the lane's 8 chains, longest 1,238 flops, 1,302 cycles (run r35), and the top's 68 chains, longest 5,341 flops, 5,405 cycles, on the final netlists | r36 |
| four-state control outputs after reset | none unknown | 30 of 30 (top) and 14 of 14 (lane), RTL and synthesized | r35, `make four-state` |
| CI on a clean clone | about 20 min | 19 min 29 s on a fresh clone of e7bcbe1 (`.ci/run`, empty home, "ci: 7 passed, 0 failed"); the next commit changes only this file and the top's picture | r36 |

### RTL freeze

The RTL is frozen at commit 2112850. Its last change rewrote one index into a packed array argument
in `rtl/top/xb_ingress_fifo.sv` through a local, because Icarus could not compile it (the four-state
check); the logic is the same and the bench passes. A later RTL change needs a reason from a report,
a review or a failing test, and is recorded in `runs/`.

The RTL changed once after the freeze, at commit 4cda0e4 (run r35): decode counts each destination
lane's transpose beats with the tile-column count in 11 bits, because a transpose with C of 4,093 to
4,096 never completed. The bench's errors run ends with two such transposes, checked against the
reference model.

The bench changed after the freeze for a failing test (run r20): the top's gate-level runs from
random starts stopped at the first clock edge on a lane assertion, before the power-up reset had
reached the lanes through the reset pipeline. The bench now holds the design's assertions off
(`$assertoff`) until it releases the power-up reset; the RTL is unchanged.

### Closed

The specification and review table, the region-lock models (`make model`), the full RTL of both
levels, the testbench with its reference model (12 runs, all passing, 100% of lines and branches at
both levels, checked in CI), the mutants (30 of 30 and 19 of 20 caught, the 20th proved equivalent
in `formal/`), the func and shift constraints, scan chains stitched by placement with their shift
simulation, the four-state simulation of the control outputs, and the lane flow through routing,
its change after routing, GDS and views; the lane's sign-off run of run r35 passes all 27 of its
checks (SIGNOFF PASS).
At the top, the sign-off run of run r36 passes 25 checks and fails none: gate-level simulation (24
of 24 runs on the synthesized and final netlists), structure, crossings, equivalence, placement,
grid, LVS, routing, DRC, parasitics, corners, macros, power, clocks (the clock slew at TT among
them), constraints, levels, mutants and coverage; hold is met at every corner in both modes, and
every port meets a buffer. Every shift timing session of the project (the shift stages, the lane's
shift views, the hold summary and flat timing) holds the clock gates open and stops when a register
gets no active clock edge; every register of each level and all 88,932 of the flat design get one.
Flat timing joins the top's and the lanes' wires across each lane pin and meets hold at every
corner in both modes, and the hold summary passes all 18 rows (run r36). The top's scan shift
passes 68 of 68 chains, and the top's hold buffers are 9.72% of its cell area (run r36).

### Open

Each item that the sign-off command judges stands in `signoff/pending` with its figure.

* The top's timing (run r36, sign-off run): setup -11.7 ps at SS on 3 endpoints, the worst from the
  crossbar's select[43] through destination multiplexer 5 to its dst_data[30], met at TT and FF;
  hold met at SS, TT and FF in func and in shift; slew over 0.32 ns at 2 pins at SS in both modes,
  up to 0.338 ns, at destination multiplexer 1 and a placement buffer, met at TT and FF (run r35:
  setup -20.2 ps on 3 endpoints, hold -2.0 ps at FF on 3, slew over at 18 / 8 / 13 pins).
* Flat timing (run r36, every register clocked, the clock gates open in shift, the wires across the
  lane pins joined): func setup -11.72 ps at SS on 3 endpoints, the same paths as the sign-off run's; hold met in func
  and shift at every corner (+17.24 / +10.11 / +2.79 ps in func, +13.69 / +10.11 / +2.41 ps in
  shift). The hold
  summary passes all 18 rows. Run r35's -34.37 ps of flat func hold at FF on 613 endpoints came
  mostly from flat timing itself, which kept one side's wires of each net across a lane pin: timed
  again with the joined wires, run r35's databases read -4.55 ps on 9 endpoints (run r36's record).
* The top's clock tree, extracted (run r36): the top's registers reach 624.2 ps at SS (595 allowed;
  skew 48.9 ps); clk_core through the lanes reaches 645.6 ps at SS with 70.3 ps of skew, and passes
  at FF (436.6 and 36.2 ps). The clock trim's aim was set by leaf root 4 in the spine's middle
  with its last delay buffer out, and lanes 3 and 7, which no trunk net reaches earlier, land about
  as late. The lanes' core-edge registers sit -1.6 to +14.0 ps from the top's boundary registers at
  FF (lane 6 over 10 ps) and -21.4 to +0.9 ps at SS (six lanes over, late): the clock trim cut each
  chained lane's chain from the pin's end, so a BUFx2 now drives the lane's pin, which is slower at
  SS than the trim's estimate counted; the trim does not measure again after its change.
* The top's other sign-off items (run r36): IR drop 2.49% on VDD and 2.50% on VSS (1.5% allowed),
  the worst points inside the lanes' footprints, as in runs r29 to r35.
* The top's size: 66,753 cells without buffers and ties against the ceiling of 51,000; the
  crossbar's ingress FIFOs, launch registers and 8:1 multiplexers are most of it.
* The lane's hold-buffer share (`make area-report`, run r35): 9.34% of its cell area (10,020
  buffers; 8% allowed), most of them in front of scan flops' SI pins (probe on run r29's lane,
  recorded in run r30). The top's passes at 9.72% (run r36).
* The top's surplus hold buffers come out on functional timing only: the change after routing
  takes only buffers between two of the top's own registers, on the premise that the scan clock
  reaches them down the same trunk and trees in shift; run r36's sign-off run and hold summary met
  shift hold at every corner after it.
* The lane's timing views hold one arc per output, the latest path (the installed OpenSTA writes no
  early arc), so the top's own hold timing from a lane output reads the lane's slowest path at each
  corner; flat timing is the check of those paths.
* `make signoff` has not run again in a clean checkout since run r33 (commit df60466, stages made
  before the thread counts were pinned; both sign-off runs failed there, see its record). Run r35
  built every stage of both levels from an empty build folder in the main checkout, on the pinned
  counts; run r36 rebuilt the top from its clock-tree stage on run r35's build folder.
* The bench's APB reset run applies a pulse of two pclk cycles, shorter than the specification's
  minimum of eight, which the specification does not allow; the run passes.
* Mutant 101 is proved equivalent in `formal/`; the sign-off run lists it as a survivor and passes the mutants check (run r19).
* Repeated code: `tb/four_state_tb.sv` samples the top and the lane with the same code,
  `flat_timing.tcl` restates the lane's crossing exceptions, the top's global-route and route
  stages (`flow/elver_dre/grt.tcl`, `route.tcl`) repeat most of the lane's, which they could not
  change without routing the lane again, and `cts_groups.tcl` and `balance.tcl` each have their own
  delay-buffer insertion; the walk in `cts_groups.tcl` through the buffers to the gated registers
  (`gated_registers_below`, run r20) repeats the walk of `registers_below`, and so does the walk in
  `cts.tcl` that finds registers far from their leaf buffer (run r22), whose centroid loop also
  repeats the one for the clock-gate clusters; the step that moves a gate root after its gates
  (run r28) repeats that centroid loop and the buffer walk once more. The top's placement
  (`flow/elver_dre/place.tcl`) replaces the shared stage's `global_placement` call by renaming the
  command, and the top's floorplan wraps the shared stage's `tapcell` call the same way (run r29),
  so as not to change the lane's stages; the top's shift stage (`flow/elver_dre/shift.tcl`) renames `read_liberty` the same way to read the lane's shift views, and the top's placement cuts the strap ends inside its `global_placement` wrapper (run r31). The top's change after routing (`flow/elver_dre/eco.tcl`)
  repeats the routing stages' set-up lines, layer reserves and filler list, and `cts_groups.tcl`
  repeats the global-route stage's layer reserves for its measuring route. The lane's change after
  routing (`flow/vault_lane/eco.tcl`) repeats the top change's wire removal, the route stages'
  detailed-route call and filler list and the balance stage's set-up lines, and records the nets
  of its chain-head cells and of its port buffers with the same loop twice; its clock-slew stage
  (`flow/vault_lane/clock_slew.tcl`) repeats the top change's two-session switch and the final
  stage's extraction (`duplicates --change`, run r29). The split of wide tree nets in `cts.tcl`
  (run r32) adds a fourth centroid loop, and `cts_groups.tcl` reads the lane's arrival files as
  `balance.tcl` does (`duplicates --change`, run r32); the bench's wide transposes set the vaults with the same loop as its transpose run (`duplicates --change`, run r35). The top's clock trim (`flow/elver_dre/clock_trim.tcl`) walks the clock tree to the registers as `cts_groups.tcl`, `cts.tcl` and the floorplan check do, and reads the lane's arrival files as `balance.tcl` does; the touch-up stage (`flow/elver_dre/touch.tcl`) repeats the change after routing's set-up lines, extraction, hold mending, wire removal, detailed-route call and filler list; neither could share them without changing the inputs of stages that had run (`duplicates --change`, run r36).

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang` built in),
KLayout, Verilator, Icarus Verilog, OpenSTA (`sta`), SymbiYosys with Yices, and rumur (Debian package)
for `make model`. Nothing else is downloaded.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: lock, design, bench, coverage and mutants of the top, lock, design, bench and coverage of the lane, the lane flow through placement with its floorplan and scan check, `signoff run --early` on both levels, the four-state simulation and the writer proof |
| `make signoff` | both levels to GDS, `signoff run` whole on each, then `make checks`; it ran end to end from a clean checkout in run r33 (see Open); `NUM_CORES` no longer changes a flow stage's result, since the stages pin their thread counts |
| `make checks` | the project's own checks on the routed levels: floorplan and scan, clocks, scan shift, four-state, flat timing, hold summary, hold-buffer and SLVT shares and utilization, the writer proof |
| `make lint`, `make bench`, `make model`, `make formal` | Verilator lint, lock, design and bench checks of both levels, the Murphi models, the writer proof |
| `make lane-gds`, `make lane-views` | the lane through synthesis, floorplan, power grid, placement and scan, clock tree, shift hold repair, global and detailed routing, the change after routing (surplus vault-input hold cells out, chain-head delay cells and port buffers in, the lane routed again on its guides) and the clock-slew swap, the final database and its GDS; then its LEF, one Liberty view per corner, and one per corner from the shift constraints for the top's shift stage |
| `make top-place`, `make top-route` | the top through placement, and through its clock trunk, boundary balance, shift hold repair, global and detailed routing, and the slew, setup and hold change after routing, with the clock groups and the lanes trimmed to one aim on the first route's extraction and surplus hold buffers taken out, the design routed again on the first route's guides (`TOP_HOLD_ECO=0` leaves the change out and runs the first route for seven passes instead of one); `make -f flow.mk top-touch` then mends the last hold misses under 3 ps and routes the design again in up to eleven passes, for the final stage |
| `make lane-check`, `make top-check`, `make lane-clocks` | the floorplan and scan check, the insertion and skew report |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make hold-summary`, `make area-report` | the own checks one by one |

Every stage saves its database under `build/<level>/` and runs again only when the content of its
inputs changes. `build` may be a link to a larger disk.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/common`, `rtl/lane`, `rtl/top` | SystemVerilog, one module per file; wrappers for SRAMs, clock gates, clock multiplexers and synchronizers in `rtl/common` |
| `macros` | behavioural models of the three SRAM macros |
| `tb`, `model`, `formal` | the top-level testbench, its reference model, the four-state testbench and the writer proof |
| `murphi` | region-lock models |
| `constraints` | SDC by level and mode (`func`, `shift`) |
| `flow`, `flow.mk` | ORFS synthesis settings and the project's own floorplan, power-grid, placement and scan, clock-tree, routing, GDS and view stages |
| `scripts` | the project's own checks |
| `signoff`, `designs` | sign-off configurations, the specification's locked limits and the design descriptions |
| `doc` | specification, interface, review table, integration notes |
| `runs` | run table and records |
