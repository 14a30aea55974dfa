Lane detailed routing and the staging register file
====================================================

Global routing of the lane passed at the first attempt with no overflow (29.4% of the resources, 343
mm of wire, setup +128.7 / +84.3 ps and FF hold +2.4 / +1.4 ps for clk_core / vclk before repair).
Detailed routing then stopped three times before it routed a wire:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.
   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.
   [ERROR DRT-0073] No access point for u_core_side.u_staging/u_ram/u_bank0/rdata_out[0] (fakeregfile_128x64).

The first two were script faults: the fillers were listed for one threshold voltage only, and the
router no longer takes the layer flags. The third is the kit's 128 x 64 register file. Its signal
pins lie on M4 along one short edge and its supply bars on M4 start 24 nm from that edge. The lane
turns the staging pair by 90 degrees, so each pin is reached by a via from M5, and a pin beside a bar
has no legal via. The pin access step alone (``pin_access``) was run on the routed-globally database
for each idea below, then on a one-macro test design.

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - 0.5 um gap between the two staging macros
     - rdata_out[0] of bank 0 has no access point
   * - pair moved one M5 track, 2 um, or swapped
     - the same
   * - turned R90 or MXR90
     - the same
   * - ``-via_in_pin`` on M4 to M5, or M3 to M6
     - the same, and a FIFO pin fails too
   * - ``-min_access_points 1``, ``-via_access_layer M5``
     - the same
   * - pin 0 drawn 24 nm longer
     - rdata_out[5] fails instead, the next pin beside a bar
   * - bars 24 nm shorter at the pin edge (test design)
     - still fails
   * - bars 48 nm or more shorter (test design, R90 and R270)
     - every pin reached
   * - kit abstract upright (R0, test design)
     - every pin reached

The lane floorplan has no room for the staging pair upright, so the flow writes a run-time copy of
the abstract with the supply bars starting 48 nm further in (``flow/scripts/macro_lef.py``, 88 bars)
and the flow and sign-off read that copy. The register file has no layout, so the abstract is all of
its geometry; the change is listed in the specification's floorplan notes.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - staging pins without an access point
     - 1 (and one more for each attempted fix)
     - 0 in the test design
