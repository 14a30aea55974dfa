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
routed top of run r29 (`make -f flow.mk top-route-image`), `doc/images/elver_dre_place.png` the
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
balanced to the top's edge registers. **The top's figures are those of run r29, built on the lane of
run r28** (before the lane's change after routing). Run r29 found why run r28's top had stopped in
the clock-tree stage: the global routes held back a quarter of M4 to M7, as on the lane, and once the
tree stood the spine's horizontal layers ran short, so the router's extra iterations detoured the
tree's nets by up to 750 ps; with a tenth held back the measuring route takes under 3 minutes and
the groups come within -29 to +58 ps of their estimates. The channels between the lanes now hold no
cells. Every port has a buffer, the APB registers' scan clock comes from the trunk, and the vault
inputs are in the top's hold repair. Run r29's top went to GDS without the change after routing
(`TOP_HOLD_ECO=0`, for time): its sign-off run passes 20 checks, and clocks failed only on its pending
row, which had nothing left under it (scan_clk's port-register skew, 545.6 ps in run r27, now
passes) and went; the vault inputs now meet hold; it misses setup by
29.8 ps at SS on 4 endpoints, clk_core hold by up to 48.5 ps at FF on 1,091 endpoints and slew at
2,177 pins, which the change after routing repairs and was left off here; routing (46 markers, 3
shorts to VDD on M5), LVS (1 short), DRC (M4.S.1, 4 markers), IR drop (2.5%), size and levels stay
open. Every miss stands in `signoff/pending`. Figures come from the runs in `runs/index.rst`, each at
the commit named there.

| target | specification | measured | run |
|---|---|---|---|
| 64 KB relayout, vclk0 cycles from first read return to last write | at most 600 | 537 (worst of gather, permute, 128 x 128 transpose) | r13, `+test=workload` |
| read-port idle cycles between jobs | 0 | 0 | r13, `+test=backtoback` |
| coverage from the bench, lines / branches | 90% | 100% / 100% at both levels | r13 |
| mutants caught, all / control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (the 20th proved equivalent) | r13 |
| lane cells | about 22,000 (ceiling 44,000) | 37,148 synthesized, 47,448 routed | r29 |
| top cells | about 17,000 (ceiling 51,000) | 66,739 by the sign-off run (buffers and ties aside), 98,472 routed, over the ceiling | r29 |
| SRAM macros | 49 | 49 (six per lane, one at the top) | r15 |
| lane setup at SS, clk_core / vclk | 0 ps or better | +8.9 ps at SS by the sign-off run (vault_rd_rsp_data[12]); the six vault inputs of run r28 (-20.1 ps) each lost one surplus hold cell | r29 |
| top setup / hold, extracted | 0 ps or better | clk_core setup -29.8 ps at SS on 4 endpoints, met at TT and FF; hold -24.9 / -34.4 / -48.5 ps at SS / TT / FF on 13 / 285 / 1,091 endpoints (the change after routing left off); the vault clocks meet setup and hold (+93.5 / +64.0 / +41.9 ps of hold at their inputs); pclk met | r29 |
| clk_core through the hierarchy, extracted | 595 ps, skew 100 ps | 677.8 ps (the descriptor macro's clock pin and the latest registers) and 78.3 ps at SS, 479.0 and 57.1 ps at FF (`make clocks-final`) | r29 |
| lane hold, func, SS / TT / FF | 0 ps or better | +24.0 / +10.6 / +3.2 ps by the sign-off run | r29 |
| lane hold, shift, SS / TT / FF | 0 ps or better | +8.7 / +7.7 / +3.2 ps by the sign-off run; +16.75 / +10.57 / +3.24 ps by the hold summary | r29 |
| lane insertion / skew, clk_core and vclk | 350 / 80 ps | 217.6 / 39.5 and 296.3 / 64.1 ps at SS, extracted; clock slew 58.4 ps at TT by the clock-slew stage (60 allowed) | r29 |
| top clk_core groups after balance, SS | 495 to 595 ps | 639.8 to 648.7 ps on M3 estimates corrected by each group's global-route offset, aimed 60.5 ps later than the latest group for lanes 3 and 7 | r29 |
| lane boundary balance at SS | within 10 ps | -11.1 to 0.0 ps on placement estimates (balance stage); -27.3 to +31.8 ps extracted (`make clocks-final`) | r29 |
| hold-fix buffers | under 8% (lane), 10% (top) | 9.34% lane, 10,022 buffers, over (r29); 9.54% top, 18,204 buffers, within (r29, without the change after routing, which added 6,646 in run r27) | r29 |
| SLVT share | at most 28% | 13.67% of the lane's cells, 13.28% of the top's | r29 |
| static IR drop, lane | 0.5% | 0.45% VDD, 0.40% VSS (sign-off run) | r29 |
| router and DRC markers | 0 | lane: 0 router markers after eight passes, DRC (258 rules) and LVS clean in the sign-off run; top: 48 router markers after six passes, 46 rule markers with 3 shorts by the sign-off run, DRC 4 markers of one rule (M4.S.1) in 390 windows | r29 |
| scan shift | every chain | the lane's 8 chains, longest 1,238 flops, 1,302 cycles (r29), and the top's 68 chains, longest 5,341 flops, 5,405 cycles (r29), on the final netlists | r29 |
| four-state control outputs after reset | none unknown | 30 of 30 (top) and 14 of 14 (lane), RTL and synthesized | CI of r15, `make four-state` |
| CI on a clean clone | about 20 min | 21 min 3 s on a fresh clone of 51212f9 (`.ci/run`, empty home, "ci: 7 passed, 0 failed"); 20 min 44 s on 4f71ca1; the later commit changes this file only | r29 |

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
At the top, the sign-off run of run r29 passes every clock item (clock slew and both modes'
port-register skew; the check failed only on its emptied pending row), gate-level simulation (24 of 24 runs on the synthesized and final netlists), structure,
crossings, equivalence, placement, grid, power, parasitics, corners, macros, constraints and mutants;
every port meets a buffer, and the vault inputs meet hold at every corner.

### Open

Each item that the sign-off command judges stands in `signoff/pending` with its figure.

* The top's change after routing was left off in run r29 (`make -f flow.mk ... TOP_HOLD_ECO=0`),
  since with its second detailed route (about 80 minutes) the sign-off run would not have ended in
  the session. The route therefore goes to sign-off with what the balance and shift stages left on
  their estimates: clk_core hold -24.9 / -34.4 / -48.5 ps at SS / TT / FF on 13 / 285 / 1,091
  endpoints, mostly scan inputs chained across clock groups; setup -29.8 ps at SS on 4 endpoints of
  ingress FIFO 6; slew over 0.32 ns at 2,177 pins (worst 0.58 ns at destination multiplexer 0's
  inputs). In run r27 the same change took hold to 6 or 7 endpoints and slew to 155 pins. The flow
  runs it by default (`TOP_HOLD_ECO=1`).
* Flat timing reads the shift hold from scan_in[3] into lane 0's chain head at -173 ps at SS (41
  endpoints), where the lane alone read -9.2 ps: the capturing clock reaches the lane through the
  top's trunk and the lanes' balance delay buffers, while the port's budget counts from the scan
  clock at the port. The lane's change after routing pads that chain head by one delay cell (about
  46 ps at SS), which is short of it; the top of run r29 is built on the lane before that change.
* The top's clock tree, extracted (run r29): clk_core through the lanes reaches 677.8 ps at SS (595
  allowed), with 78.3 ps of skew (passes); the lanes' core-edge registers sit -27.3 to +31.8 ps from
  the top's boundary registers at SS (10 allowed), where the balance stage's placement estimates had
  them within -11.1 to 0.0 ps; lanes 3 and 7 find no trunk net in time, so the groups are aimed
  60.5 ps later.
* The top's other sign-off items (run r29): routing (46 rule markers and 3 shorts, the shorts and
  39 of the markers where M5 signal wires meet the VDD strap along y 99 um at the spine's south
  edge), LVS (1 short, the same three nets to VDD), DRC (M4.S.1, 4 markers where a clock-gate root
  net meets a VDD strap), IR drop (2.5% against 1.5%, worst inside the lanes' footprints), and
  levels: the lane run that the top of run r29 read is run r28's, which fails; the lane of run
  r29 passes, but the top has not been built on it.
* The top's size: 71,971 synthesized cells (66,739 without buffers and ties) against the ceiling of
  51,000; the crossbar's ingress FIFOs, launch registers and 8:1 multiplexers are most of it.
* The lane's hold-buffer share: 9.34% of its cell area (10,022 buffers; 8% allowed, `make
  area-report`, run r29), most of them pads on the vault inputs for the hold budget from the vclk pin
  and links between scan flops; the change after routing took out only the nine whose setup asked
  for it.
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
| `make top-place`, `make top-route` | the top through placement, and through its clock trunk, boundary balance, shift hold repair, global and detailed routing, and the slew, setup and hold change after routing with the design routed again on the first route's guides (`TOP_HOLD_ECO=0` leaves the change out) |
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
