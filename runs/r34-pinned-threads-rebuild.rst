Both levels rebuilt on pinned thread counts, with three changes at the top (in progress)
=======================================================================================

Commit 328ae07, main checkout, ``make -f flow.mk lane-gds lane-views lane-route-image top-place``
and then ``make -f flow.mk top-gds top-route-image``. Since ce91418 every flow stage runs on eight
threads whatever the make's ``NUM_CORES`` (``flow/scripts/kit.tcl``, an input of every stage),
apart from the detailed routes (ten threads on the lane, fourteen at the top) and the lane's change
after routing (six), which pinned their own counts before. Every stage of both levels ran again,
since its hash changed. This record describes the run as far as it had come at the commit that
adds it; the top's sign-off run and checks follow it.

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
Run r29's sign-off run (SIGNOFF PASS, 27 checks) therefore stands for it, and was not run again.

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

Not yet reached at this commit: the change's detailed route, the final stage and GDS, the sign-off
run and the project's checks.
