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
routed top of run r32 (`make -f flow.mk top-route-image`), `doc/images/elver_dre_place.png` the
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
balanced to the top's edge registers. **The top's figures are those of run r32, built on the lane of
run r29** with the change after routing on. Every port has a buffer, the APB registers' scan clock
comes from the trunk, and the vault inputs meet hold at every corner. Run r32 brought three changes
to the clock: the tree builder's wide nets are split in two (72 nets; two of leaf root 4's nets had
taken 52 and 61 ps of wire at SS in run r31, and one leaf of ingress FIFO 7 gave 102.1 ps of clock
slew), the groups and the lanes are balanced on the mean of their SS and FF arrivals with the
global-route offsets counted at both corners, and a late lane's floor comes from its pin on the
measuring route. Extracted, the groups' means lie within 600.6 to 624.4 ps at SS and 415.8 to 441.1
ps at FF (run r31: 594.8 to 649.4 and 412.7 to 472.0 before its change after routing), clk_core
through the lanes reaches 651.1 ps at SS with 113.1 ps of skew (run r31: 678.3 and 147.1 ps) and
passes at FF, the clock-slew miss is gone, and the change after routing added 3,131 hold buffers
instead of 7,412 (the top's hold-buffer share 10.51%, 10% allowed; run r31: 12.74%). Run r32's
sign-off run ends in SIGNOFF FAIL with 21 checks passed: clocks failed only on its pending row,
which had nothing left under it, and the row went;
lvs fails on one short that the router left between VDD and a first-level gated clock net of
ingress FIFO 7 (run r31 traced clean), and has a row again. Setup at SS is -80.4 ps on 8 endpoints
(run r31: -71.6 ps on 20), a path from the crossbar's select register through destination
multiplexer 4's select fan-out whose launch clock (leaf root 4) arrives 85.1 ps after its capture clock (leaf root 2); hold is -15.6
/ -16.1 / -21.9 ps at SS / TT / FF on 11 / 23 / 31 endpoints; slew is over 0.32 ns at 145 / 137 /
157 pins, up to 0.567 ns on that fan-out. Routing (5 markers), DRC, IR drop (2.5%) and size stay
open. Every miss stands in `signoff/pending`.
Figures come from the runs in `runs/index.rst`, each at the commit named there.

`make signoff` has run from end to end in a clean checkout (run r33, commit df60466, 195 min 49 s
with every stage taken by content from earlier sessions of the same clone): both levels' sign-off
runs end in SIGNOFF FAIL and four of the project's checks fail, as listed under Open. Its databases
were made on other thread counts than the recorded runs', and are other layouts. Since commit
ce91418 every flow stage runs on a pinned thread count, recorded in its hash; rebuilt so, the
lane's databases are run r29's byte for byte (run r34). The top is being rebuilt on them with three
changes not yet judged by a sign-off run (run r34, in progress at this commit; its record gives
the figures so far): the clock trees on the default routing rule, and in the change after routing
the changed nets estimated (a probe on run r32's route added 1,109 hold buffers there instead of
3,131) and the slew repair run with scan_en and test_mode free.

| target | specification | measured | run |
|---|---|---|---|
| 64 KB relayout, vclk0 cycles from first read return to last write | at most 600 | 537 (worst of gather, permute, 128 x 128 transpose) | r13, `+test=workload` |
| read-port idle cycles between jobs | 0 | 0 | r13, `+test=backtoback` |
| coverage from the bench, lines / branches | 90% | 100% / 100% at both levels | r13 |
| mutants caught, all / control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (the 20th proved equivalent) | r13 |
| lane cells | about 22,000 (ceiling 44,000) | 37,148 synthesized, 47,448 routed | r29 |
| top cells | about 17,000 (ceiling 51,000) | 66,739 by the sign-off run (buffers and ties aside), 101,594 routed, over the ceiling | r32 |
| SRAM macros | 49 | 49 (six per lane, one at the top) | r15 |
| lane setup at SS, clk_core / vclk | 0 ps or better | +8.9 ps at SS by the sign-off run (vault_rd_rsp_data[12]); the six vault inputs of run r28 (-20.1 ps) each lost one surplus hold cell | r29 |
| top setup / hold, extracted | 0 ps or better | clk_core setup -80.4 ps at SS on 8 endpoints, met at TT and FF; hold -15.6 / -16.1 / -21.9 ps at SS / TT / FF on 11 / 23 / 31 endpoints in func and in shift (sign-off run); the vault clocks meet setup and hold; pclk met; run r31: setup -71.6 ps on 20, hold -11.8 ps at FF on 16 | r32 |
| clk_core through the hierarchy, extracted | 595 ps, skew 100 ps | 651.1 and 113.1 ps at SS, 458.3 and 79.9 ps at FF (`make clocks-final`); the top's registers alone 630.8 ps with 92.7 ps of skew at SS; run r31: 678.3 and 147.1 ps at SS | r32 |
| lane hold, func, SS / TT / FF | 0 ps or better | +24.0 / +10.6 / +3.2 ps by the sign-off run | r29 |
| lane hold, shift, SS / TT / FF | 0 ps or better | +8.7 / +7.7 / +3.2 ps by the sign-off run; +16.75 / +10.57 / +3.24 ps by the hold summary | r29 |
| lane insertion / skew, clk_core and vclk | 350 / 80 ps | 217.6 / 39.5 and 296.3 / 64.1 ps at SS, extracted; clock slew 58.4 ps at TT by the clock-slew stage (60 allowed) | r29 |
| top clk_core groups after balance, SS | 495 to 595 ps | 591.2 to 614.4 ps at SS and 406.4 to 423.2 ps at FF on M3 estimates corrected by each group's global-route offset at each corner, balanced on the mean of SS and FF and aimed at 504.9 ps (10 ps after lanes 3 and 7's core edges on the measuring route); extracted, 600.6 to 624.4 ps at SS and 415.8 to 441.1 ps at FF | r32 |
| lane boundary balance at SS | within 10 ps | -8.0 to +5.4 ps on the mean of SS and FF with route offsets (balance stage); extracted, -23.2 to -5.3 ps at SS and -6.2 to +24.9 ps at FF (`make clocks-final`; run r31: -20.8 to +37.4 and +26.8 to +48.0 ps) | r32 |
| hold-fix buffers | under 8% (lane), 10% (top) | 9.34% lane, 10,022 buffers, over (r29); 10.51% top, 20,449 buffers, over (r32: 11,562 from the balance stage, 5,756 from the shift stage, 3,131 from the change after routing; r31: 12.74%) | r29, r32 |
| SLVT share | at most 28% | 13.67% of the lane's cells (r29), 13.01% of the top's (r32) | r29, r32 |
| static IR drop, lane | 0.5% | 0.45% VDD, 0.40% VSS (sign-off run) | r29 |
| router and DRC markers | 0 | lane: 0 router markers after eight passes, DRC (258 rules) and LVS clean in the sign-off run (r29); top: 5 router markers after seven passes, one a short (VDD to a first-level gated clock net of ingress FIFO 7), which LVS finds too; DRC M4.AUX.3 and M4.S.1 at 2 places each at two of those markers in 390 windows (r32; r31: 3 markers, no short, LVS clean) | r29, r32 |
| scan shift | every chain | the lane's 8 chains, longest 1,238 flops, 1,302 cycles (r29), and the top's 68 chains, longest 5,341 flops, 5,405 cycles (r32), on the final netlists | r29, r32 |
| four-state control outputs after reset | none unknown | 30 of 30 (top) and 14 of 14 (lane), RTL and synthesized | CI of r15, `make four-state` |
| CI on a clean clone | about 20 min | 21 min 53 s on a fresh clone of 43101b0 (`.ci/run`, empty home, "ci: 7 passed, 0 failed"); the later commits change only the run records, this row and the README's text | r34 |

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
At the top, the sign-off run of run r32 meets every clock item (its clocks check failed only on
the emptied pending row, since removed), and passes levels, gate-level
simulation (24 of 24 runs on the synthesized and final netlists), structure, crossings, equivalence,
placement, grid, power, parasitics, corners, macros, constraints and mutants, and both modes'
port-register skew; every port meets a buffer, and the vault inputs meet hold at every corner.

### Open

Each item that the sign-off command judges stands in `signoff/pending` with its figure.

* The top's timing after the change after routing (run r32, sign-off run): setup -80.4 ps at SS on
  8 endpoints, the worst from the crossbar's select[34] through destination multiplexer 4's select
  fan-out (a BUFx24 and an AO22 of 263 ps), launched through leaf root 4 85.1 ps after its capture
  clock through leaf root 2; clk_core hold -15.6 / -16.1 / -21.9 ps at SS / TT / FF on 11 / 23 / 31
  endpoints in func and in shift, the worst scan links from destination multiplexers' dst_data
  registers into ingress FIFO entries' SI pins; slew over 0.32 ns at 145 / 137 / 157 pins at SS /
  TT / FF, up to 0.567 ns at the AO22 inputs on that fan-out, which the change after routing
  buffered while the new net had no parasitics (EST-0027). Run r31 read -71.6 ps of setup on 20
  endpoints, -11.8 ps of hold on 16, and slew over the limit at 381 / 56 / 77 pins (worst 0.373 ns).
* Flat timing (run r32): func hold -15.58 / -16.13 / -21.95 ps at SS / TT / FF on 11 / 23 / 61
  endpoints, the worst inside the top (run r31: -28.80 ps at FF on 368, from the lanes' core edges);
  shift hold -37.74 / -36.68 / -39.36 ps into the lanes' chain heads from the scan_in ports (run
  r31: -29.41 / -35.06 / -39.09 ps); func setup as the top's.
* The top's clock tree, extracted (run r32): clk_core through the lanes reaches 651.1 ps at SS (595
  allowed) with 113.1 ps of skew (100 allowed), and passes at FF (458.3 and 79.9 ps); the top's
  registers alone reach 630.8 ps at SS with 92.7 ps of skew. The lanes' core-edge registers sit
  -23.2 to -5.3 ps from the top's boundary registers at SS and -6.2 to +24.9 ps at FF (10 allowed):
  the lane's own tree speeds up more from SS to FF than the top's trunk wires, and the balance on
  the mean of the two corners splits the difference. Leaf roots 4 to 7 and gate root 4 (whose fed
  far groups hang on 145 um feeds) still run 15 to 25 ps later than the rest at FF.
* The top's other sign-off items (run r32): routing (5 rule markers: a Short on M4 between VDD and
  the first-level clock net of ingress FIFO 7 entry 4's gate, Metal Spacing on M4 at entry 1's,
  two Metal Spacing on M3 by destination multiplexer 2, one Recheck on M2), LVS (that short), DRC
  (M4.AUX.3 at the short and M4.S.1 at the M4 spacing marker, 2 places each, in 390 windows), IR drop (2.5% against 1.5%, worst inside the lanes' footprints). In runs r31 and
  r32 the markers on M4 sit at the first-level gated clock nets of ingress FIFO entries, which carry
  the tree builder's non-default rule. A scripted reroute of run r31's three nets on the routed
  database stopped with DRT-1231 on a pin it had not touched (scratch session, run r31's record).
* The top's hold-buffer share: 10.51% of its cell area (20,449 buffers; 10% allowed, `make
  area-report`, run r32; run r31: 12.74%): 11,562 from the balance stage, 5,756 from the shift
  stage, 3,131 from the change after routing.
* The top's size: 71,971 synthesized cells (66,739 without buffers and ties) against the ceiling of
  51,000; the crossbar's ingress FIFOs, launch registers and 8:1 multiplexers are most of it.
* The lane's hold-buffer share: 9.34% of its cell area (10,022 buffers; 8% allowed, `make
  area-report`, run r29): 6,096 of its 8,612 `hold*` cells sit in front of scan flops' SI pins (links
  between scan flops), 644 in front of D pins and 597 in front of output ports (probe on run r29's
  lane, recorded in run r30); the change after routing took out only the nine whose setup asked for
  it.
* `make signoff` from a clean checkout (run r33, df60466) ran from end to end and fails: the
  lane's sign-off run on one pin's slew at SS (0.3297 ns against 0.32 at a chain-head delay cell's
  input; run r29's lane passes all 27 checks), the top's on levels (the lane's verdict) and record
  (its figures are not run r32's) with size, routing, IR drop, DRC, LVS, slack and electrical open:
  setup met (+13.5 ps at SS), hold -31.1 / -27.9 / -25.2 ps at SS / TT / FF on 16 / 18 / 77
  endpoints, slew over the limit at 13 / 12 / 14 pins (worst 0.3326 ns), 15 router markers with
  four shorts (two shorted groups in LVS: VDD with the root net of ingress FIFO 2 entry 7's gated
  tree and two M3 nets, VSS with ingress FIFO 2's `in_beat[0]`). Checks: `clocks-final` fails (the
  top's registers 645.9 ps at SS, through the lanes 675.9 ps with 96.2 ps of skew; six lanes' core
  edges over 10 ps from the top's boundary registers at SS), flat timing fails 4 of 6 sessions
  (func hold at every corner as the top's, shift hold -8.88 ps at FF on 12 endpoints), the hold
  summary fails 10 of 18 rows (every lane row passes), the area report fails both hold-buffer
  shares (lane 9.34%, top 10.20%); scan shift (8 and 68 chains), four-state and the writer proof
  pass. Its stages had been made on four and five threads before the thread counts were pinned:
  the lane's global-route stage and the top's placement differ from the recorded runs' for that
  reason, and the clone's build must be made again on the pinned counts before its results can
  stand for the recorded runs.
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
  `balance.tcl` does (`duplicates --change`, run r32).

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang` built in),
KLayout, Verilator, Icarus Verilog, OpenSTA (`sta`), SymbiYosys with Yices, and rumur (Debian package)
for `make model`. Nothing else is downloaded.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: lock, design, bench and mutants of the top, the lane's bench where it stands, the lane flow through placement with its floorplan and scan check, `signoff run --early` on both levels, the four-state simulation and the writer proof |
| `make signoff` | both levels to GDS, `signoff run` whole on each, then `make checks`; it ran end to end from a clean checkout in run r33 (see Open); `NUM_CORES` no longer changes a flow stage's result, since the stages pin their thread counts |
| `make checks` | the project's own checks on the routed levels: floorplan and scan, clocks, scan shift, four-state, flat timing, hold summary, hold-buffer and SLVT shares and utilization, the writer proof |
| `make lint`, `make bench`, `make model`, `make formal` | Verilator lint, lock, design and bench checks of both levels, the Murphi models, the writer proof |
| `make lane-gds`, `make lane-views` | the lane through synthesis, floorplan, power grid, placement and scan, clock tree, shift hold repair, global and detailed routing, the change after routing (surplus vault-input hold cells out, chain-head delay cells and port buffers in, the lane routed again on its guides) and the clock-slew swap, the final database and its GDS; then its LEF, one Liberty view per corner, and one per corner from the shift constraints for the top's shift stage |
| `make top-place`, `make top-route` | the top through placement, and through its clock trunk, boundary balance, shift hold repair, global and detailed routing, and the slew, setup and hold change after routing with the design routed again on the first route's guides (`TOP_HOLD_ECO=0` leaves the change out and runs the first route for seven passes instead of one) |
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
