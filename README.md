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

![Routed vault lane of run r29: the six register files stand upright in facing pairs, two at the west end and four at the east end, among the standard cells](doc/images/vault_lane_route.png)

The picture is the routed lane of run r29, drawn by `flow/scripts/image.tcl` and
`flow/scripts/layout_image.py` (`make lane-route-image`). `doc/images/elver_dre_route.png` is the
routed top of run r30 (`make -f flow.mk top-route-image`), `doc/images/elver_dre_place.png` the
placed top of run r09 and `doc/images/vault_lane_place.png` the placed lane. All are generated files,
copied from `build/<level>/reports/`.

## Status

The design is **not signed off**. The RTL is frozen (see below), and the testbench covers every line
and branch of both levels. The lane goes through the whole flow to GDS and hand-off views. Its
register files stand upright in facing pairs under a denser grid (the study of run r26), and since
run r29 two stages after routing mend what run r28's sign-off found at its own cells: nine surplus
hold cells come out of the vault read-response inputs, a delay cell goes in front of seven chain
heads and a buffer in front of scan_out[5], the lane is routed again on its guides to zero markers,
and two clock drivers move to SLVT for clock slew. `signoff run` on its GDS ends in **SIGNOFF PASS
(27 checks, run r29)**; the project's own area report still fails the lane's hold-buffer share
(9.34% against 8%).

The top has its own clock trunk (runs r16 to r19): an H-tree of placed SLVT buffers from the clock
multiplexer to eight taps along the spine, leaf trees below the taps and behind the clock gates,
groups balanced by measured delay buffers on their global-route offsets, and the lanes' clock pins
balanced to the top's edge registers. **The top's figures are those of run r30, built on the lane of
run r29** with the change after routing on. Every port has a buffer, the APB registers' scan clock
comes from the trunk, the vault inputs meet hold at every corner, and the lanes' views now carry the
hold checks of their scan inputs, so that the top's shift stage pads in front of each chain head.
Run r30's sign-off run ends in SIGNOFF FAIL with 20 checks passed; drc and levels failed only on
their pending rows, which had nothing left under them (DRC is clean on the drawn windows, run r29's
M4.S.1 markers gone, and the top now reads a lane run that passes), and both rows went. Against run
r29, setup at SS went from -29.8 ps on 4 endpoints to -6.9 ps on 1, clk_core hold from 1,091 failing
endpoints at FF to 126 (worst -41.1 ps; the five reported paths are scan links into ingress FIFO
entries) and slew from 2,177 pins to 226. The clock tree came out worse: clk_core through the lanes
reaches 761.2 ps at SS with 169.3 ps of skew (run r29: 677.8 and 78.3), since the clock-tree stage's
measuring route put two leaf roots about 125 ps late, which the real route does not show; one gated
leaf net of ingress FIFO 7 breaks the clock slew limit (77.6 ps at TT); the hold-buffer share of the
top is 11.98% (10% allowed). Routing (49 rule markers, 5 shorts), LVS (2 shorts), IR drop (2.5%) and
size stay open. Every miss stands in `signoff/pending`. Figures come from the runs in
`runs/index.rst`, each at the commit named there.

| target | specification | measured | run |
|---|---|---|---|
| 64 KB relayout, vclk0 cycles from first read return to last write | at most 600 | 537 (worst of gather, permute, 128 x 128 transpose) | r13, `+test=workload` |
| read-port idle cycles between jobs | 0 | 0 | r13, `+test=backtoback` |
| coverage from the bench, lines / branches | 90% | 100% / 100% at both levels | r13 |
| mutants caught, all / control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (the 20th proved equivalent) | r13 |
| lane cells | about 22,000 (ceiling 44,000) | 37,148 synthesized, 47,448 routed | r29 |
| top cells | about 17,000 (ceiling 51,000) | 66,739 by the sign-off run (buffers and ties aside), 104,403 routed, over the ceiling | r30 |
| SRAM macros | 49 | 49 (six per lane, one at the top) | r15 |
| lane setup at SS, clk_core / vclk | 0 ps or better | +8.9 ps at SS by the sign-off run (vault_rd_rsp_data[12]); the six vault inputs of run r28 (-20.1 ps) each lost one surplus hold cell | r29 |
| top setup / hold, extracted | 0 ps or better | clk_core setup -6.9 ps at SS on 1 endpoint, met at TT and FF; hold -35.1 / -37.3 / -41.1 ps at SS / TT / FF on 12 / 15 / 126 endpoints, the five reported paths scan links into ingress FIFO entries (sign-off run); the vault clocks meet setup and hold; pclk met | r30 |
| clk_core through the hierarchy, extracted | 595 ps, skew 100 ps | 761.2 and 169.3 ps at SS, 520.2 and 119.1 ps at FF (`make clocks-final`); run r29: 677.8 and 78.3 ps at SS | r30 |
| lane hold, func, SS / TT / FF | 0 ps or better | +24.0 / +10.6 / +3.2 ps by the sign-off run | r29 |
| lane hold, shift, SS / TT / FF | 0 ps or better | +8.7 / +7.7 / +3.2 ps by the sign-off run; +16.75 / +10.57 / +3.24 ps by the hold summary | r29 |
| lane insertion / skew, clk_core and vclk | 350 / 80 ps | 217.6 / 39.5 and 296.3 / 64.1 ps at SS, extracted; clock slew 58.4 ps at TT by the clock-slew stage (60 allowed) | r29 |
| top clk_core groups after balance, SS | 495 to 595 ps | 723.9 to 733.8 ps on M3 estimates corrected by each group's global-route offset, aimed at 743.0 ps, 61.5 ps after the latest group, for the latest lane; two offsets (+130.8 and +119.4 ps) did not hold in the extracted route | r30 |
| lane boundary balance at SS | within 10 ps | -11.5 to +2.3 ps on placement estimates (balance stage); -33.0 to +42.2 ps extracted (`make clocks-final`) | r30 |
| hold-fix buffers | under 8% (lane), 10% (top) | 9.34% lane, 10,022 buffers, over (r29); 11.98% top, 23,584 buffers, over (r30; r29 without the change after routing and without the lanes' scan_in checks: 9.54%) | r29, r30 |
| SLVT share | at most 28% | 13.67% of the lane's cells (r29), 12.70% of the top's (r30) | r29, r30 |
| static IR drop, lane | 0.5% | 0.45% VDD, 0.40% VSS (sign-off run) | r29 |
| router and DRC markers | 0 | lane: 0 router markers after eight passes, DRC (258 rules) and LVS clean in the sign-off run (r29); top: 49 router markers after seven passes, 49 rule markers with 5 shorts by the sign-off run, DRC clean in 390 windows (r30) | r29, r30 |
| scan shift | every chain | the lane's 8 chains, longest 1,238 flops, 1,302 cycles (r29), and the top's 68 chains, longest 5,341 flops, 5,405 cycles (r30), on the final netlists | r29, r30 |
| four-state control outputs after reset | none unknown | 30 of 30 (top) and 14 of 14 (lane), RTL and synthesized | CI of r15, `make four-state` |
| CI on a clean clone | about 20 min | 22 min 21 s on a fresh clone of 96e8ac3 (`.ci/run`, empty home, "ci: 7 passed, 0 failed"); 20 min 57 s on b94c404 and 19 min 32 s on 94875fd; the later commit changes this file and the run r30 record only | r30 |

### RTL freeze

The RTL is frozen at commit 2112850. Its last change rewrote one index into a packed array argument
in `rtl/top/xb_ingress_fifo.sv` through a local, because Icarus could not compile it (the four-state
check); the logic is the same and the bench passes. A later RTL change needs a reason from a report,
a review or a failing test, and is recorded in `runs/`.

The bench changed after the freeze for a failing test (run r20): the top's gate-level runs from
random starts stopped at the first clock edge on a lane assertion, before the power-up reset had
reached the lanes through the reset pipeline. The bench now holds the design's assertions off
(`$assertoff`) until it releases the power-up reset; the RTL is unchanged.

### Closed

The specification and review table, the region-lock models (`make model`), the full RTL of both
levels, the testbench with its reference model (12 runs, all passing, 100% of lines and branches at
both levels), the mutants (30 of 30 and 19 of 20 caught, the 20th proved equivalent in `formal/`),
the func and shift constraints, scan chains stitched by placement with their shift simulation, the
four-state simulation of the control outputs, and the lane flow through routing, its change after
routing, GDS and views; the lane's sign-off run of run r29 passes all 27 of its checks (SIGNOFF
PASS).
At the top, the sign-off run of run r30 passes DRC (390 of the die's windows), levels, gate-level
simulation (24 of 24 runs on the synthesized and final netlists), structure, crossings, equivalence,
placement, grid, power, parasitics, corners, macros, constraints and mutants, and both modes'
port-register skew; every port meets a buffer, and the vault inputs meet hold at every corner.

### Open

Each item that the sign-off command judges stands in `signoff/pending` with its figure.

* The top's timing after the change after routing (run r30, sign-off run): setup -6.9 ps at SS on
  1 endpoint (ingress FIFO 3's request_valid); clk_core hold -35.1 / -37.3 / -41.1 ps at SS / TT /
  FF on 12 / 15 / 126 endpoints; the five reported paths are scan links from a destination
  multiplexer or a launch register into an ingress FIFO entry, where the change's own check after
  its repair read no hold miss at SS or FF; slew over 0.32 ns at 226 / 80 / 117 pins at SS / TT /
  FF (worst 0.382 ns).
* Flat timing reads the shift hold from scan_in[3] into lane 0's chain head at -136.9 ps at SS (86
  endpoints; run r29: -173 ps). The lanes' views now carry their scan inputs' hold checks and the
  top's shift stage pads for them (8,106 hold buffers), but in shift a lane's vault-side registers
  take the scan clock from the lane's clk_core pin through the lane's own clock multiplexer, while
  the view, written from the functional constraints, counts that check from the vclk pin. A view
  written from the shift constraints, read by the top's shift stage, is the next step (a probe view
  asks 178.6 ps at SS on scan_in[3] against the clk_core pin, run r30's record).
* The top's clock tree, extracted (run r30): clk_core through the lanes reaches 761.2 ps at SS (595
  allowed) with 169.3 ps of skew (100 allowed; 119.1 ps at FF), and the lanes' core-edge registers
  sit -33.0 to +42.2 ps from the top's boundary registers at SS (10 allowed). The clock-tree stage's
  measuring route put leaf roots 4 and 5 +130.8 and +119.4 ps after their estimates, so the balance
  left them short; in the extracted route their ungated registers read about 60 ps earlier than the
  rest (run r29, whose offsets stayed within -28.9 to +58.1 ps: 677.8 and 78.3 ps). The balance
  trusts one global route for each group's offset.
* Clock slew at TT: 77.6 ps against 60 on 65 of 16,114 register clock pins, the worst on a gated leaf
  net of ingress FIFO 7 with 36 registers over 52 by 17 um behind one BUFx12f (run r30; run r29's
  tree passed).
* The top's other sign-off items (run r30): routing (49 rule markers and 5 shorts; 43 of the markers
  and two shorts where M5 signal wires meet the VDD strap along y 99 um at the spine's south edge,
  the others on M2 and M3 inside ingress FIFOs 2 and 6), LVS (2 shorts, the same nets), IR drop
  (2.5% against 1.5%, worst inside the lanes' footprints).
* The top's hold-buffer share: 11.98% of its cell area (23,584 buffers; 10% allowed, `make
  area-report`, run r30); the shift stage's pads for the lanes' scan inputs added 2,445 over run r29
  and the change after routing 766.
* The top's size: 71,971 synthesized cells (66,739 without buffers and ties) against the ceiling of
  51,000; the crossbar's ingress FIFOs, launch registers and 8:1 multiplexers are most of it.
* The lane's hold-buffer share: 9.34% of its cell area (10,022 buffers; 8% allowed, `make
  area-report`, run r29): 6,096 of its 8,612 `hold*` cells sit in front of scan flops' SI pins (links
  between scan flops), 644 in front of D pins and 597 in front of output ports (probe on run r29's
  lane, recorded in run r30); the change after routing took out only the nine whose setup asked for
  it.
* `make signoff` has not run end to end from a clean checkout: the two levels' flows and sign-off
  runs take longer than a session (about four hours for the top alone in run r30). A clean clone of
  94875fd ran it on four threads beside run r30's sign-off for 68 minutes, through the lane's
  detailed route (0 markers after eight passes), and was stopped there for the last CI run. Its
  stage reports through global route equal the main build's, but its detailed route does not repeat
  the lane's recorded one (15,092 markers after the first pass against 14,862 in run r28, whose
  route started from run r26's global-route database), so a rebuilt lane is not the signed-off
  lane bit for bit.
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
  so as not to change the lane's stages. The top's change after routing (`flow/elver_dre/eco.tcl`)
  repeats the routing stages' set-up lines, layer reserves and filler list, and `cts_groups.tcl`
  repeats the global-route stage's layer reserves for its measuring route. The lane's change after
  routing (`flow/vault_lane/eco.tcl`) repeats the top change's wire removal, the route stages'
  detailed-route call and filler list and the balance stage's set-up lines, and records the nets
  of its chain-head cells and of its port buffers with the same loop twice; its clock-slew stage
  (`flow/vault_lane/clock_slew.tcl`) repeats the top change's two-session switch and the final
  stage's extraction (`duplicates --change`, run r29).

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang` built in),
KLayout, Verilator, Icarus Verilog, OpenSTA (`sta`), SymbiYosys with Yices, and rumur (Debian package)
for `make model`. Nothing else is downloaded.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: lock, design, bench and mutants of the top, the lane's bench where it stands, the lane flow through placement with its floorplan and scan check, `signoff run --early` on both levels, the four-state simulation and the writer proof |
| `make signoff` | both levels to GDS, `signoff run` whole on each, then `make checks`; it has not run end to end from a clean checkout |
| `make checks` | the project's own checks on the routed levels: floorplan and scan, clocks, scan shift, four-state, flat timing, hold summary, hold-buffer and SLVT shares and utilization, the writer proof |
| `make lint`, `make bench`, `make model`, `make formal` | Verilator lint, lock, design and bench checks of both levels, the Murphi models, the writer proof |
| `make lane-gds`, `make lane-views` | the lane through synthesis, floorplan, power grid, placement and scan, clock tree, shift hold repair, global and detailed routing, the change after routing (surplus vault-input hold cells out, chain-head delay cells and port buffers in, the lane routed again on its guides) and the clock-slew swap, the final database and its GDS; then its LEF and one Liberty view per corner |
| `make top-place`, `make top-route` | the top through placement, and through its clock trunk, boundary balance, shift hold repair, global and detailed routing, and the slew, setup and hold change after routing with the design routed again on the first route's guides (`TOP_HOLD_ECO=0` leaves the change out and runs the first route with `-droute_end_iter 6` instead of 2) |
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
