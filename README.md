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
routed top of run r34 (`make -f flow.mk top-route-image`), `doc/images/elver_dre_place.png` the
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
balanced to the top's edge registers. **The top's figures are those of run r34**, built on the lane
of run r29 (which run r34 rebuilt byte for byte on pinned thread counts) with three changes: the
clock trees on the default routing rule, and in the change after routing the nets that it makes
estimated rather than counted without wire, with its slew repair run with scan_en and test_mode
free. Its route left one marker (run r32: five, one a short); LVS and DRC find nothing, and their
pending rows went. Hold is met in func at every corner (run r32: -21.9 ps at FF), the hold-buffer
share passes (9.88%; run r32: 10.51%), and setup at SS is -48.0 ps on 24 endpoints (run r32: -80.4 ps
on 8). Run r34's sign-off run ends in SIGNOFF FAIL with 20 checks passed: lvs and drc on their
emptied pending rows, clocks on two register clock pins at 61.3 ps of slew at TT (60 allowed; new
in this run), and levels, ir and power because the lane's own run on the rebuilt GDS was still
running (a partial run after it gives them with the lanes counted; see Open); size, routing (one
marker), slack and electrical (slew over the limit at 166 / 110 / 138 pins, up to 0.439 ns on
destination multiplexer 4's select fan-out) stay open. Every miss stands in `signoff/pending`.
Figures come from the runs in `runs/index.rst`, each at the commit named there.

`make signoff` has run from end to end in a clean checkout (run r33, commit df60466, 195 min 49 s
with every stage taken by content from earlier sessions of the same clone): both levels' sign-off
runs end in SIGNOFF FAIL and four of the project's checks fail, as listed under Open. Its databases
were made on other thread counts than the recorded runs', and are other layouts. Since commit
ce91418 every flow stage runs on a pinned thread count, recorded in its hash; rebuilt so, the
lane's databases are run r29's byte for byte, and the top is run r34's (run r34 ran both levels
from floorplan on the pinned counts; `make signoff` has not run again in a clean checkout since).

| target | specification | measured | run |
|---|---|---|---|
| 64 KB relayout, vclk0 cycles from first read return to last write | at most 600 | 537 (worst of gather, permute, 128 x 128 transpose) | r13, `+test=workload` |
| read-port idle cycles between jobs | 0 | 0 | r13, `+test=backtoback` |
| coverage from the bench, lines / branches | 90% | 100% / 100% at both levels (top 1,496 lines and 645 branches, lane 722 and 323) | r35, `make ci` |
| mutants caught, all / control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (the survivor, mutant 101, proved equivalent in `formal/`) | r35, `make ci` |
| lane cells | about 22,000 (ceiling 44,000) | 37,148 synthesized, 47,448 routed | r29 |
| top cells | about 17,000 (ceiling 51,000) | 66,739 by the sign-off run (buffers and ties aside), 100,333 routed, over the ceiling | r34 |
| SRAM macros | 49 | 49 (six per lane, one at the top) | r15 |
| lane setup at SS, clk_core / vclk | 0 ps or better | +8.9 ps at SS by the sign-off run (vault_rd_rsp_data[12]); the six vault inputs of run r28 (-20.1 ps) each lost one surplus hold cell | r29 |
| top setup / hold, extracted | 0 ps or better | clk_core setup -48.0 ps at SS on 24 endpoints, met at TT and FF; hold met in func at every corner, and in shift but for one endpoint at FF by 0.011 ps from the desc_data[70] port (sign-off run); the vault clocks meet setup and hold; pclk met; run r32: setup -80.4 ps on 8, hold -21.9 ps at FF on 31 | r34 |
| clk_core through the hierarchy, extracted | 595 ps, skew 100 ps | 648.4 and 117.6 ps at SS, 449.0 and 77.5 ps at FF (`make clocks-final`); the top's registers alone 632.0 ps with 101.2 ps of skew at SS; run r32: 651.1 and 113.1 ps at SS | r34 |
| lane hold, func, SS / TT / FF | 0 ps or better | +24.0 / +10.6 / +3.2 ps by the sign-off run | r29 |
| lane hold, shift, SS / TT / FF | 0 ps or better | +8.7 / +7.7 / +3.2 ps by the sign-off run; +16.75 / +10.57 / +3.24 ps by the hold summary | r29 |
| lane insertion / skew, clk_core and vclk | 350 / 80 ps | 217.6 / 39.5 and 296.3 / 64.1 ps at SS, extracted; clock slew 58.4 ps at TT by the clock-slew stage (60 allowed) | r29 |
| top clk_core groups after balance, SS | 495 to 595 ps | groups aimed at 501.6 ps on the mean of SS and FF (run r34; the groups' extracted means were not measured in that run); run r32: 591.2 to 614.4 ps at SS and 406.4 to 423.2 ps at FF on M3 estimates corrected by each group's global-route offset, aimed at 504.9 ps, and extracted 600.6 to 624.4 ps at SS and 415.8 to 441.1 ps at FF | r34, r32 |
| lane boundary balance at SS | within 10 ps | extracted, -22.5 to -0.6 ps at SS and -0.8 to +28.4 ps at FF, five lanes over 10 ps at each (`make clocks-final`; run r32: -23.2 to -5.3 and -6.2 to +24.9 ps) | r34 |
| hold-fix buffers | under 8% (lane), 10% (top) | 9.34% lane, 10,022 buffers, over (r29, repeated by r34); 9.88% top, 19,174 buffers, met (r34; r32: 10.51%) | r29, r34 |
| SLVT share | at most 28% | 13.67% of the lane's cells (r29), 13.02% of the top's (r34) | r29, r34 |
| static IR drop, lane | 0.5% | 0.45% VDD, 0.40% VSS (sign-off run) | r29 |
| router and DRC markers | 0 | lane: 0 router markers after eight passes, DRC (258 rules) and LVS clean in the sign-off run (r29, and again on run r34's rebuilt lane); top: 1 router marker after seven passes (Metal Spacing on M3 at destination multiplexer 5), LVS traces without a short and DRC finds nothing in its 390 windows (r34; r32: 5 markers, one a short) | r29, r34 |
| scan shift | every chain | the lane's 8 chains, longest 1,238 flops, 1,302 cycles (r29), and the top's 68 chains, longest 5,341 flops, 5,405 cycles (r34), on the final netlists | r29, r34 |
| four-state control outputs after reset | none unknown | 30 of 30 (top) and 14 of 14 (lane), RTL and synthesized | CI of r15, `make four-state` |
| CI on a clean clone | about 20 min | 24 min 48 s on a fresh clone of 3168fc8 (`.ci/run`, empty home, "ci: 7 passed, 0 failed"; 21 min 53 s on 43101b0); the next commit changes only this row | r34 |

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
both levels), the mutants (30 of 30 and 19 of 20 caught, the 20th proved equivalent in `formal/`),
the func and shift constraints, scan chains stitched by placement with their shift simulation, the
four-state simulation of the control outputs, and the lane flow through routing, its change after
routing, GDS and views; the lane's sign-off run of run r29 passes all 27 of its checks (SIGNOFF
PASS).
At the top, the sign-off run of run r34 passes gate-level simulation (24 of 24 runs on the
synthesized and final netlists), structure, crossings, equivalence, placement, grid, parasitics,
corners, macros, constraints and mutants, and both modes' port-register skew; its GDS traces
without a short and the DRC deck finds nothing (both pending rows went after the run); hold is met
in func at every corner, every port meets a buffer, and the vault inputs meet hold at every corner.
The top's hold-buffer share (9.88%) passes the project's area report, and so does every top row of
the hold summary.

### Open

Each item that the sign-off command judges stands in `signoff/pending` with its figure.

* The top's timing (run r34, sign-off run): setup -48.0 ps at SS on 24 endpoints, the worst from
  the crossbar's select[25] through destination multiplexer 3 to its dst_data[18], met at TT and FF;
  hold met in func at every corner, and in shift but for one endpoint at FF (0.011 ps, from the
  desc_data[70] port into the descriptor queue); slew over 0.32 ns at 166 / 110 / 138 pins at SS /
  TT / FF, up to 0.439 ns at destination multiplexer 4's AO22 B2 pins on its select fan-out, which
  the change after routing buffers on estimated wires that its route does not keep to. Run r32
  read -80.4 ps of setup on 8 endpoints, -21.9 ps of hold at FF, and slew over the limit at 145 /
  137 / 157 pins (worst 0.567 ns).
* The top's clock slew (run r34, sign-off run's clocks check): 61.3 ps at TT against 60 at 2 of
  16,114 register clock pins in ingress FIFO 3, in func and shift; the first run with the trees on
  the default routing rule, whose absence of double spacing is the likely cause (not probed).
* Flat timing (run r34): func setup as the top's; func hold met at SS and TT and -15.26 ps at FF on
  22 endpoints, from the lanes' core-edge registers into the top's drain registers; shift hold
  -20.56 / -22.84 / -30.31 ps at SS / TT / FF on 7 / 15 / 242 endpoints, from the scan_in ports into
  the lanes' chain heads (run r32: func hold -21.95 ps at FF, shift -37.74 / -36.68 / -39.36 ps).
  The hold summary fails on those flat rows only (4 of 18).
* The top's clock tree, extracted (run r34): clk_core through the lanes reaches 648.4 ps at SS (595
  allowed) with 117.6 ps of skew (100 allowed), and passes at FF (449.0 and 77.5 ps); the top's
  registers alone reach 632.0 ps at SS with 101.2 ps of skew. The lanes' core-edge registers sit
  -22.5 to -0.6 ps from the top's boundary registers at SS and -0.8 to +28.4 ps at FF (10 allowed):
  the lane's own tree speeds up more from SS to FF than the top's trunk wires, and the balance on
  the mean of the two corners splits the difference.
* The top's other sign-off items (run r34): routing (one marker, Metal Spacing on M3 between VSS
  and a net of destination multiplexer 5); levels, ir and power failed in the run of record because
  the lane's own run on the rebuilt GDS was still running when the top's run read it (the lanes'
  power counted as zero, and the run wrote 54.96 mW of power to `runs/signoff.csv`);
  `signoff run signoff/elver_dre.toml --only levels,power,ir` with its own output folder, after the
  lane's run, passed levels and power (511.34 mW, each lane counted with the 57.05 mW of its own
  run) and leaves IR drop open at 2.49% on VDD and 2.50% on VSS (1.5% allowed), the worst points
  inside the lanes' footprints, as in runs r29 to r32.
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
| `make ci` | the test command, run by `.ci/run`: lock, design, bench, coverage and mutants of the top, lock, design, bench and coverage of the lane, the lane flow through placement with its floorplan and scan check, `signoff run --early` on both levels, the four-state simulation and the writer proof |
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
