Both levels rebuilt on pinned thread counts, with three changes at the top
==========================================================================

Commit 328ae07, main checkout, ``make -f flow.mk lane-gds lane-views lane-route-image top-place``
and then ``make -f flow.mk top-gds top-route-image``, then ``signoff run signoff/vault_lane.toml -j 6
--record``, ``signoff run signoff/elver_dre.toml -j 7 --record`` and the project's checks. Since
ce91418 every flow stage runs on eight
threads whatever the make's ``NUM_CORES`` (``flow/scripts/kit.tcl``, an input of every stage),
apart from the detailed routes (ten threads on the lane, fourteen at the top) and the lane's change
after routing (six), which pinned their own counts before. Every stage of both levels ran again,
since its hash changed.

Why
---

Run r33 (``make signoff`` in a clean clone) showed that a stage made on another thread count is
another layout: the lane's global-route stage and the top's placement gave other databases on
four and five threads than on eight and ten, while the stage hashes, which record inputs and not
the make's settings, took them as up to date.

The lane repeats run r29 exactly
--------------------------------

The lane ran through GDS and views in 2 h 24 min of stage time (detailed route 3,160 s, change
after routing 4,415 s). Every database from floorplan to final stage is byte for byte run r29's,
and so are its LEF and Liberty views; its GDS differs only in the timestamps of its library and
structure records, and its extraction only in the SPEF's date line (compared record by record).
The lane's sign-off run on the rebuilt GDS ends in **SIGNOFF PASS (27 checks)**, as run r29's did;
it had to run again, since the top's levels check asks for a run that has judged these GDS bytes.

Three changes at the top
------------------------

**Clock trees on the default routing rule** (6765ab2, ``flow/elver_dre/cts.tcl``,
``clock_tree_synthesis -apply_ndr none``). The builder's double-spacing rule sat on the nets at the
top's M4 router markers in runs r31 and r32 (probe sessions on their routed databases: run r32's
short between VDD and ingress FIFO 7 entry 4's first-level gated net had the rule CTS_NDR_61).

**The change after routing estimates the nets that it changes** (6765ab2,
``flow/elver_dre/eco.tcl``). The resizer keeps a parasitics source of its own, which ``read_spef``
does not set (EST-0027), so in runs r31 and r32 every net that it made or changed counted no wire.
Placement estimates are now its source, and the extraction is read again over them. Probe sessions
ran the change's repair session on run r32's detailed route (four threads, which gave run r32's own
counts with the old script: 676 slew and 3,131 hold buffers):

.. list-table::
   :header-rows: 1

   * - repair session on run r32's detailed route
     - slew buffers
     - hold buffers
     - pins over 0.32 ns at SS at the session's end
     - worst setup / hold at the session's end
   * - as in run r32
     - 676
     - 3,131
     - 234 (worst 484.9 ps, destination multiplexer 4's AO22 B2 pins)
     - +11.1 / +5.0 ps
   * - changed nets estimated
     - 700
     - 1,109
     - 51 (none on destination multiplexer 4)
     - +11.5 / +5.0 ps
   * - and a second slew repair after the hold repair
     - 700
     - 1,109
     - 51 (the second repair found 1 violation)
     - +11.5 / +5.0 ps
   * - and scan_en and test_mode free for the slew repairs
     - 702
     - 1,109
     - 35, all loads of one BUFx24 net of ingress FIFO 2 (97 loads)
     - +11.5 / +5.0 ps

The session's own figures count estimated wires on the changed nets; only a route and an
extraction tell whether the 2,022 fewer hold buffers hold at sign-off. Run r32's hold-buffer share
was 10.51%, with 3,131 of its 20,449 hold buffers from this change.

**Slew repair with scan_en and test_mode free** (328ae07). The resizer leaves a net alone whose
driver is constant, and the functional constraints hold both ports at 0: the scan-enable fan-out
to ingress FIFO 7's clock gates kept 0.379 ns of slew at SS through run r32's change and sign-off.
The ports are set free for the slew repairs only, which cleared those pins in the probe (last row
above); the BUFx24 net of ingress FIFO 2 stays, for a reason not found.

The top so far
--------------

Floorplan and grid as run r32's (same bytes); the placement on eight threads differs from run
r32's on ten.

.. list-table::
   :header-rows: 1

   * - stage
     - run r34
     - run r32
   * - clock tree
     - 622 s; 72 wide nets split; groups aimed at 501.6 ps (mean of SS and FF)
     - 592 s; 72 split; aimed at 504.9 ps
   * - balance
     - 429 s; 11,220 hold buffers; hold at FF -61.2 ps on 1,799 endpoints (placement estimates)
     - 416 s; 11,562 hold buffers
   * - shift
     - 141 s; 5,885 hold buffers
     - 134 s; 5,756
   * - global route
     - 769 s; no overflow; setup +30.2 ps at SS, hold -29.3 ps at FF on 475 endpoints
     - 771 s; no overflow; setup +21.5 ps, hold -39.1 ps on 1,461
   * - first detailed route (one pass)
     - 612 s; 31,199 markers
     - 1,353 s; 35,508 markers
   * - change after routing, repair session, on the extraction
     - before: setup -45.1 ps at SS, hold -45.5 ps at FF on 671 endpoints and -24.7 ps at SS on
       109; 705 slew buffers (559 violations), 4 setup buffers; the hold repair stopped with
       RSZ-0064 at -31.7 ps without printing its count, and the mending put 536 BUFx2 cells in
       front of the 356 pins still missing, after which the session counted no hold miss at SS or
       FF; 2,778 new cells in all; the second slew repair found 2 violations
     - before: setup -42.5 ps, hold -50.6 ps at FF on 1,259 endpoints; 676 slew and 3,131 hold
       buffers, no mending; 3,808 new cells

   * - the change's detailed route (seven passes)
     - 1,910 s with the repair session; 33,967 markers after the first pass, 1 after the seventh
     - 5,944 s; 5 markers, one a short
   * - final stage, extracted
     - setup -48.0 ps at SS on 24 endpoints; hold +10.4 ps at SS and +0.3 ps at FF
     - setup -80.4 ps on 8; hold -15.6 / -21.9 ps

The top's stages from floorplan to GDS took 5,642 s (1 h 34 min): placement 706 s, clock tree 622 s,
balance 429 s, shift 141 s, global route 769 s, first detailed route 612 s, the change after routing
with its route 1,910 s, final stage 281 s.

Sign-off run of the top
-----------------------

**SIGNOFF FAIL**, 20 checks passed; failed: ir, drc, lvs, clocks, levels; open: size, routing,
slack, electrical.

* lvs and drc fail only because nothing failed under their pending rows: the router's short is gone
  and the GDS traces without a short, and the DRC deck found no marker in its 390 windows outside
  the rules that stock blocks break too. Both rows were taken out of ``signoff/pending`` after the
  run; the two checks have not run again since.
* slack: setup -48.0 ps at SS on 24 endpoints (run r32: -80.4 ps on 8), the worst from
  ``u_crossbar.select[25]`` through destination multiplexer 3 to its ``dst_data[18]``; hold is met
  in func at every corner (run r32: -15.6 / -16.1 / -21.9 ps); in shift at FF one endpoint misses by
  0.011 ps, from the ``desc_data[70]`` port into the descriptor queue.
* electrical: slew over 0.32 ns at 166 / 110 / 138 pins at SS / TT / FF (run r32: 145 / 137 /
  157), the worst 0.419 / 0.423 / 0.439 ns (run r32: 0.567) at destination multiplexer 4's AO22 B2
  pins on its select fan-out: the change's estimate of that net's new wires did not hold once it
  was routed.
* clocks: clock slew 61.3 ps at TT (60 allowed) at 2 of 16,114 register clock pins, in ingress FIFO
  3, in func and shift; run r32 met this limit. The trees now carry no double spacing, which is the
  likely cause; not probed.
* routing: one marker, Metal Spacing on M3 between VSS and a net of destination multiplexer 5.
* levels, ir and power: the lane's sign-off run on the rebuilt GDS was still running when the top's
  run read it, so levels failed ("no run of its own has judged this GDS"), the lanes' power counted
  as zero, and ir read 0.60 / 0.61% and found nothing under its row. The power figure that this run
  wrote to ``runs/signoff.csv`` (54.96 mW) leaves out the eight lanes. The partial run below, made
  after the lane's run, gives those three checks with the lanes counted.

Partial run after the lane's run
--------------------------------

``signoff run signoff/elver_dre.toml --only levels,power,ir --out build/signoff-partial/elver_dre
-j 6``, after the lane's run (a partial run, not the sign-off of record): levels passes, power
passes at 511.34 mW (each lane counted with the 57.05 mW of its own run; run r32: 511.2 mW), and IR
drop stays open at 2.49% on VDD (17.4 mV at u_lane7) and 2.50% on VSS (17.5 mV at u_lane6) against
1.5%, as in runs r29 to r32.

The project's checks
--------------------

* ``clocks-final``: FAIL. The lane as run r29's. The top's registers reach 632.0 ps at SS (595
  allowed) with 101.2 ps of skew (100 allowed); through the lanes 648.4 ps and 117.6 ps at SS
  (run r32: 651.1 and 113.1), 449.0 and 77.5 ps at FF (pass); the lanes' core edges sit -22.5 to
  -0.6 ps from the top's boundary registers at SS (five lanes over 10 ps) and -0.8 to +28.4 ps at FF
  (five over).
* Area report: the top's hold-buffer share **passes**, 9.88% (19,174 buffers, 1,397.8 um2; under
  10% allowed; run r32: 10.51%); the lane's fails as in run r29 (9.34%, under 8% allowed); SLVT
  13.02% of the top's cells; 100,333 cells, 14,146.0 um2, 71.3% utilization.
* Flat timing: FAIL, 5 of 6 sessions. func setup -47.96 ps at SS on 24 endpoints; func hold +10.40
  / +3.93 ps at SS / TT and -15.26 ps at FF on 22 endpoints, from the lanes' core-edge registers
  into the top's drain registers; shift hold -20.56 / -22.84 / -30.31 ps on 7 / 15 / 242 endpoints,
  from the scan_in ports into the lanes' chain heads (run r32: -37.74 / -36.68 / -39.36).
* Hold summary: FAIL, 4 of 18 rows (run r32: 12). Every lane row and every top row passes (the
  top's func and shift +10.40 / +3.93 / +0.27 ps); flat func at FF and flat shift at every corner
  fail.
* Scan shift on the top's final netlist: 68 of 68 chains, longest 5,341 flops, 5,405 cycles.

What it decided
---------------

* Pinned thread counts make a stage repeat: the lane came back byte for byte.
* Estimating the nets that the change after routing makes cut its hold buffers and let the top's
  hold close at every corner in func, with the hold-buffer share under its limit; its slew repair
  did not close the select fan-out of destination multiplexer 4.
* Without the builder's routing rule the top routed to one marker, without a short, and its GDS
  passed LVS and DRC; the clock slew at TT went 1.3 ps over its limit at two pins.
