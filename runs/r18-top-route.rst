Top from its floorplan with the descriptor macro on tracks
==========================================================

This run repeats the top with ``make -f flow.mk top-route`` from commit 57eb2fd, on the lane of
run r17. It is the top's last run of this pass; its figures are added here as its stages finish.

Floorplan and placement
-----------------------

The descriptor macro moved by less than a track, so that its pins sit on the M4 and M5 tracks:

.. code-block:: text

   rd_out[0] 34332 210108 mod48: 0 0
   clk 34332 256668 mod48: 0 0

Placement took 493 s on eight threads.

Clock tree and balance
----------------------

Two attempts before this one were stopped at the balance stage. With the gates' own trunk buffer
and the lanes hung after the groups were balanced, the groups balanced to 490-500 ps, but lanes 3
and 7 came 45 ps late, since their level-1 net slowed under their load. With the lanes hung first
but aimed at the registers' mean, lanes 3 and 7 took a net 270 um away and the groups rose to 565
ps. In this run the pins aim at the latest register and hang, each through a buffer of its own,
on the nearest trunk net that is early enough:

.. code-block:: text

   Lane clock pins aim at 325.3 ps at SS, 186.7 ps ahead of the top's latest register
   Hung u_lane3/clk_core on clk_trunk_2_3_1_net through u_lane3_clock_root, 320.8 ps at SS, 101.1 um away
   Groups before balance: 397.3 to 511.3 ps at SS
   Groups after round 2: 503.8 to 517.0 ps at SS, 7 buffers added

The balance stage then left four lanes within 10 ps and four outside:

.. code-block:: text

   u_lane0: 341 top registers at 514.0 ps, lane pin 317.9 ps, core edge -29.4 ps from the top's
   u_lane3: 246 top registers at 509.6 ps, lane pin 390.6 ps, core edge +47.7 ps from the top's
   u_lane4: 343 top registers at 511.6 ps, lane pin 311.8 ps, core edge -33.1 ps from the top's
   u_lane7: 279 top registers at 507.5 ps, lane pin 390.6 ps, core edge +49.8 ps from the top's

Lanes 3 and 7 land 70 ps after their net's driver (101 um of wire and their own buffer), which
the 20 ps margin of the aim did not cover; lanes 0 and 4 hung on a net at 107 ps and two rounds
of delay buffers did not bring them all the way. Both want a margin from the pin's own arrival
and more rounds; the route went ahead on this tree.

Global route, and the stop
--------------------------

Global routing took 19 minutes this time and ended without overflow (20.3% of the resources used).
On its wires, before repair, the func constraints read:

.. code-block:: text

   clk_core                        -2162.0     -60958.8        169   (setup, SS)
   clk_core                         -124.8     -58707.7       4628   (hold, FF)

The worst setup path is the job broadcast to lane 7: one placed buffer drives
``u_lane7/job_data[27]`` over the whole die and takes 2,574 ps on the routed estimate, and the lane
pins that hang far from their trunk net (lane 7's clock root at 1,415 ps at the capture edge) add
to it. The stage's setup repair was running when the run was stopped, with no time left in the
session for the detailed route and the sign-off run.

Two earlier attempts of this pass kept running after their make was stopped, because their
OpenROAD processes were not ended with them, and wrote ``5_shift.odb`` and ``6_grt.odb`` into the
same folder until this run's stages wrote theirs. The figures above were read from this run's
own reports (written 09:40); the stage's own stamp was never written, so ``make`` repeats it.
