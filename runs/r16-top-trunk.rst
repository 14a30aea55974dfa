Top clock trunk trials
======================

These runs built the top's clock tree in a scratch folder, on the placed database of run r14 (the
same top netlist and floorplan, placed against the lane's clock-tree-stage views), with the scripts
of commit 2cca4f1 and the versions just before it. The stage was split at the tree builder, so that
the balancing half (``flow/elver_dre/cts_groups.tcl``) could run again on a saved database. They
decided how the trunk, the gates and the groups are built. None went past the balance of the groups.

The stock tree of run r14 clocked the gated FIFO registers 217 ps at FF ahead of the ungated ones,
because the builder put the 64 ingress clock gates on a tree of their own, and it left the
multiplexer and its own root buffer each driving about 300 um of bare wire:

.. code-block:: text

   272.76  435.29 ^ _384_/Y (AO21x2_ASAP7_75t_L)
   297.02  732.31 ^ clkbuf_regs_0_clk_core/Y (BUFx12_ASAP7_75t_L)

The trunk now runs from the multiplexer along the spine's middle line to the core's middle, with a
buffer at most every 80 um, and halves three times to eight taps, one over each eighth of the core.
Each tap's ungated registers get a leaf tree from the builder (``-clk_nets``), behind one buffer
that is the group's root; each clock gate's registers get a leaf tree behind the gate.

.. list-table::
   :header-rows: 1

   * - trial
     - trunk buffer
     - gates hang on
     - groups before balance (SS)
     - after balance
     - delay buffers
   * - 1
     - BUFx16f LVT
     - their tap
     - 549 to 752 ps
     - 735 to 757 ps
     - 358
   * - 2
     - BUFx16f LVT
     - the trunk's root, one buffer for each FIFO's eight gates
     - 441 to 674 ps
     - 660 to 678 ps
     - 79
   * - 3
     - BUFx12f SLVT
     - as trial 2
     - 374 to 553 ps
     - 527 to 545 ps
     - 51

Trial 1's first version measured every size of delay buffer on every group with a full timing
update each time and had not finished after 20 minutes; it was stopped. The balance now measures the
sizes once, on the earliest group, fills each group's shortfall from that table, and corrects in a
second round.

In trial 1 the trunk reached the taps at 434 ps (early) and 503 ps (late) at SS, about 36 ps a
stage, and a gate with its leaf tree took about 310 ps, so the gated groups set the target. Hanging
the gates from the trunk's root, where the clock arrives about 200 ps sooner, brought them in line
with the ungated groups. Swapping the trunk's buffers on the saved database gave the taps' arrival
at SS (taps 0, 3 and 7):

.. code-block:: text

   BUFx16f_ASAP7_75t_L: 512.2 508.2 479.2
   BUFx24_ASAP7_75t_L: 560.9 556.6 524.1
   BUFx12f_ASAP7_75t_L: 494.5 490.3 463.4
   BUFx16f_ASAP7_75t_SL: 445.4 441.8 415.1
   BUFx24_ASAP7_75t_SL: 495.6 491.6 462.3
   BUFx12f_ASAP7_75t_SL: 425.7 422.0 397.1
   BUFx10_ASAP7_75t_SL: 488.5 484.6 459.1
   BUFx8_ASAP7_75t_SL: 543.1 538.9 513.5
   BUFx12_ASAP7_75t_SL: 504.4 500.6 474.1

so the trunk and the leaf trees use BUFx12f in SLVT. In trial 3 the lanes hung at 275 to 338 ps,
on trunk nets, for the balance stage to delay them until their core edge meets the top's
boundary registers.
