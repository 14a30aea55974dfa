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

![Routed vault lane of run r28: the six register files stand upright in facing pairs, two at the west end and four at the east end, among the standard cells](doc/images/vault_lane_route.png)

The picture is the routed lane of run r28, drawn by `flow/scripts/image.tcl` and
`flow/scripts/layout_image.py` (`make lane-route-image`). `doc/images/elver_dre_route.png` is the
routed top of run r27 (`make -f flow.mk top-route-image`), `doc/images/elver_dre_place.png` the
placed top of run r09 and `doc/images/vault_lane_place.png` the placed lane. All are generated files,
copied from `build/<level>/reports/`.

## Status

The design is **not signed off**. The RTL is frozen (see below), and the testbench covers every line
and branch of both levels. The lane goes through the whole flow to GDS and hand-off views. In run
r28 its register files stand upright in facing pairs under a denser grid (the study of run r26), it
routes to zero markers in seven passes, and `signoff run` ran whole on its GDS: 21 checks pass,
routing, LVS, DRC and IR drop among them, while slack (six vault inputs' setup at -20.1 ps at SS, one
chain head's shift hold at -9.2 ps) and electrical (scan_out[5] without a buffer) stay open.

The top has its own clock trunk (runs r16 to r19): an H-tree of placed SLVT buffers from the clock
multiplexer to eight taps along the spine, leaf trees below the taps and behind the clock gates,
groups balanced by measured delay buffers, and the lanes' clock pins balanced to the top's edge
registers. Runs r20 to r23 took it to GDS with a tree on each clock-gate root, setup repair between
two global routes and groups balanced on their global-route offsets; runs r25 and r27 added the
change after routing on run r23's route (slew, setup and hold repair on the extracted wires, then
the design routed again on the first route's guides). **The top's landed figures are those of run
r27, built on the lane of run r15**: setup met at every corner (+6.3 ps at SS), clk_core hold missed
on 6 to 7 endpoints by up to 38.5 ps, the vault inputs' hold by 108.9 ps at SS, and clk_core reaching
667.2 ps through the lanes (595 allowed) with 114.4 ps of skew. Run r28 rebuilds the top on the lane
of run r28, with a buffer on every port, the APB registers' scan clock taken from the trunk, the
shift stage timing through the clock gates and the vault inputs back in hold repair. It stopped in the clock-tree stage: its placement routes without
overflow, but the stage's measuring route left overflow on six gcells by the lanes and put every
group 67 to 203 ps (one 750 ps) later than its placement estimate, and the cause was not found in
this session (record `runs/r28-lane-route-and-top.rst`).
Every miss stands in `signoff/pending`.
Figures come from the runs in
`runs/index.rst`, each at the commit named there.

| target | specification | measured | run |
|---|---|---|---|
| 64 KB relayout, vclk0 cycles from first read return to last write | at most 600 | 537 (worst of gather, permute, 128 x 128 transpose) | r13, `+test=workload` |
| read-port idle cycles between jobs | 0 | 0 | r13, `+test=backtoback` |
| coverage from the bench, lines / branches | 90% | 100% / 100% at both levels | r13 |
| mutants caught, all / control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (the 20th proved equivalent) | r13 |
| lane cells | about 22,000 (ceiling 44,000) | 37,148 synthesized, 47,449 routed | r28 |
| top cells | about 17,000 (ceiling 51,000) | 66,739 by the sign-off run (buffers and ties aside), 98,511 routed, over the ceiling | r27 |
| SRAM macros | 49 | 49 (six per lane, one at the top) | r15 |
| lane setup at SS, clk_core / vclk | 0 ps or better | +104.4 / -1.3 ps by the final stage; the sign-off run reads -20.1 ps on 6 vault read-response inputs, whose hold pads are longer than their budget asks (+81.3 ps of hold left at FF) | r28 |
| top setup / hold, extracted | 0 ps or better | clk_core setup +6.3 ps at SS and met at TT and FF, hold -21.8 / -34.6 / -38.5 ps at SS / TT / FF on 6 / 6 / 7 endpoints; vault clocks meet setup and miss hold by 108.9 / 79.6 / 63.9 ps at their inputs (137 endpoints each); pclk met | r27 |
| clk_core through the hierarchy, extracted | 595 ps, skew 100 ps | 667.2 ps and 114.4 ps at SS (`make clocks-final`) | r27 |
| lane hold, func, SS / TT / FF | 0 ps or better | +24.0 / +9.6 / +2.7 ps | r28 |
| lane hold, shift, SS / TT / FF | 0 ps or better | -9.2 / -5.8 / -6.2 ps by the sign-off run on one chain head (scan_in[3]); -1.21 / +0.27 / -1.23 ps by the hold summary | r28 |
| lane insertion / skew, clk_core and vclk | 350 / 80 ps | 225 / 47 and 298 / 65 ps at SS, extracted | r28 |
| top clk_core groups after balance, SS | 495 to 595 ps | 624 to 635 ps on M3 estimates corrected by each group's global-route offset | r23 |
| lane boundary balance at SS | within 10 ps | within 12 ps on placement estimates (-11.1 to +2.5 ps, r23); -15.8 to +24.7 ps extracted (`make clocks-final`, r27) | r23, r27 |
| hold-fix buffers | under 8% (lane), 10% (top) | 9.35% lane, 10,031 buffers, over (r28); 10.86% top, 20,821 buffers, over (r27; 7.67% before the change after routing, r23) | r28, r27 |
| SLVT share | at most 28% | 13.7% of the lane's cells (r28), 13.2% of the top's (r27) | r28, r27 |
| static IR drop, lane | 0.5% | 0.43% VDD, 0.39% VSS (sign-off run) | r28 |
| router and DRC markers | 0 | lane: 0 router markers after seven passes, DRC and LVS clean in the sign-off run (r28); top: 142 router markers after the detailed route, 119 rule markers and 16 shorts by the sign-off run (r27) | r28, r27 |
| scan shift | every chain | the lane's 8 chains, longest 1,238 flops (r28), and the top's 68 chains, longest 5,341 flops, 5,405 cycles (r27), on the final netlists | r28, r27 |
| four-state control outputs after reset | none unknown | 30 of 30 (top) and 14 of 14 (lane), RTL and synthesized | CI of r15, `make four-state` |
| CI on a clean clone | about 20 min | 19 min 4 s on a fresh clone of 6e007e8 (`.ci/run`, empty home, "ci: 7 passed, 0 failed"); 19 min 36 s on aad4d2e; the later commit changes this file only | r28 |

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
four-state simulation of the control outputs, and the lane flow through routing, GDS and views; in
the lane's sign-off run of run r28, 21 checks pass, and every item of routing, LVS, DRC and IR drop
passes (those four stood on pending rows that had nothing left under them, which went).
At the top, the sign-off run of run r27 passes gate-level simulation (24 of 24 runs on the
synthesized and final netlists, from random starts and all ones), structure, crossings,
equivalence, placement, grid, power, parasitics, corners, macros, constraints and mutants.

### Open

Each item that the sign-off command judges stands in `signoff/pending` with its figure.

* The top on the lane of run r28 (run r28): the clock-tree stage's measuring route leaves overflow on
  six gcells at the spine's edges and every group 67 to 203 ps late against its placement estimate
  (gate root 0 750 ps), where run r23's tree came within -20 to +46 ps; the placement itself routes
  without overflow. Until that is found, the top's figures below are those of run r27, on the lane
  of run r15.
* The top's hold: clk_core -21.8 / -34.6 / -38.5 ps at SS / TT / FF on 6 / 6 / 7 endpoints (run
  r27), from -66.4 / -64.3 / -62.6 ps on up to 2,972 in run r23. The change after routing
  (`flow/elver_dre/eco.tcl`) repairs setup and hold on the extracted route, then routes the whole
  design again on the first route's guides; routed from scratch instead (run r25), the clock wires
  moved and left hundreds of endpoints. The seven left sit behind the FIFOs' clock gates, whose
  gated nets the repair estimated, and want one more round. Flat timing reads hold worse than the
  top alone at TT and FF (-58.4 ps at FF on 931 endpoints), on paths from the lanes' core-edge
  registers: the lane's view has one clock-to-output delay per arc, about 30 ps later at FF than
  the flat path. Shift output hold at FF is -23.7 ps (34 of 74 outputs); the change after routing
  reads the func constraints only.
* The top's clock tree: extracted, clk_core reaches 667.2 ps through the lanes at SS (595 allowed)
  with 114.4 ps of skew (100 allowed), and the lanes' core-edge registers sit -15.8 to +24.7 ps from
  the top's boundary registers at SS (10 allowed); lanes 3 and 7 found no trunk net in time, so the
  groups were aimed 65.3 ps later (run r23). The gate-root feeds laid out after the tree builder
  (run r24) were judged at the global route only.
* The top's other sign-off items (run r27, `SIGNOFF OPEN` with 19 checks passed and the lock not
  applicable in that checkout): routing (119 rule markers and 16 shorts, mostly signal wires against
  the supply straps), DRC (6 rules in 390 of 1,950 windows; the lane's 4 rules inside its
  footprints, and M4.AUX.3 and M4.S.1 on 14 markers of the top's wires), LVS (7 shorts, two of them
  to VDD or VSS), IR drop (2.5% against 1.5%, worst inside the lanes' footprints), scan_clk's
  port-register skew in shift (545.6 ps; the APB registers sit 450 ps ahead of the core's), data
  slew up to 0.37 ns at 155 pins and 2,922 ports without a buffer, and the lane's open run (levels).
* The top's size: 71,859 synthesized cells against the ceiling of 51,000; the crossbar's ingress
  FIFOs, launch registers and 8:1 multiplexers are most of it.
* The lane (run r28): setup at SS misses by 20.1 ps on six vault read-response inputs, whose pads
  (twelve hold cells, 563 ps at SS) are longer than their hold budget asks (+81.3 ps of hold left at
  FF on the final database); one chain head (scan_in[3]) misses shift hold by 9.2 ps at SS, its
  budget counting from the scan clock's mean arrival while its register is clocked through the
  vault multiplexer 86 ps later; scan_out[5] has no buffer; hold buffers are 9.35% of the cell area
  (8% allowed). A change after routing at the lane, taking surplus pad cells out, would serve the
  first; it was not tried, since the top of run r28 is built on these views.
* The vault inputs' hold at the top: -108.9 / -79.6 / -63.9 ps at SS / TT / FF on 137 endpoints
  of each vault clock in the landed top (run r27, on the lane of run r15), whose view asked about
  100 ps of hold at SS on these pins. The lane of run r28 pads them for a budget that counts from its
  vclk pin, and its views ask at most -51.9 ps at SS (-5.6 ps at FF), so the top of run r28 repairs
  them like any other input; that top has not reached sign-off.
* Hold buffers at the top: 10.86% of the top's cell area (10% allowed, runs r25 and r27). The balance
  stage inserted 12,682, the shift stage 1,493 and the change after routing 6,646, most of them on
  scan inputs of registers in other clock groups. Since the groups are balanced
  on global-route offsets, the balance stage's hold repair, which works on placement estimates,
  sees those offsets as skew.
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
  command, so as not to change the lane's stage. The top's change after routing (`flow/elver_dre/eco.tcl`) repeats the
  routing stages' set-up lines, layer reserves and filler list, and `cts_groups.tcl` repeats the
  global-route stage's layer reserves for its measuring route.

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
| `make lane-gds`, `make lane-views` | the lane through synthesis, floorplan, power grid, placement and scan, clock tree, shift hold repair, global and detailed routing, the final database and its GDS; then its LEF and one Liberty view per corner |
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
