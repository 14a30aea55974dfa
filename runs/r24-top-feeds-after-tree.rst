Top gate-root feeds laid out after the tree builder, judged at the global route
===============================================================================

A scratch run on commit 6418e9d with one change to ``flow/elver_dre/cts.tcl`` that has not landed.
It started from run r20's placement in a checkout and build folder of its own and ran the clock-tree,
balance, shift and global-route stages (``make -f flow.mk run-top-cts``, ``run-top-balance``,
``run-top-shift``, ``run-top-grt``) on four threads at a lower priority, beside run r23's
detailed route and sign-off run; it was paused for a few minutes while memory was short. It stopped
at the second global route, for want of time for a detailed route and a sign-off run in the same
session.

Change
------

Run r23's worst hold path on its second global route ran through FIFO 3's gate-root feed, laid out
towards (383.3, 154.7), while the tree builder had moved the gate root to (471.6, 145.1). The feeds'
first buffers now stand beside the trunk's root before the tree builder runs, driving the gate roots
directly, and each feed's repeaters are laid out after it, towards where each gate root then stands:

.. code-block:: text

   clk_gate_root_0 at (467.2, 110.8) after the tree: 3 feed buffers over 114.6 um
   clk_gate_root_4 at (470.1, 145.2) after the tree: 3 feed buffers over 115.4 um
   clk_gate_root_6 at (244.6, 142.2) after the tree: 3 feed buffers over 139.4 um

The gated groups' global-route offsets fell from -20.2 to +46.1 ps (run r23) to -19.6 to +6.7 ps;
the ungated leaf trees' stayed between -40.6 and +26.9 ps.

Result
------

.. code-block:: text

                                    run r23                       this run
   balance hold at FF, before       -93.0 ps, 12,293 endpoints    -114.6 ps, 12,751
   balance hold at FF, left         -69.4 ps, 2,064 (12,682 buf)  -72.1 ps, 2,233 (13,560 buf)
   first global route, setup SS     -130.9 ps, 176                -273.1 ps, 226
   first global route, hold FF      -41.4 ps, 2,436               -49.4 ps, 2,085
   second global route, setup SS    +42.4 ps                      +9.7 ps
   second global route, hold FF     -66.5 ps, 2,604               -47.0 ps, 2,168, TNS -28,288.5

Hold on the second route is 19.5 ps better and its total halves against run r23's (-43,466.8 ps),
for 878 more hold buffers at the balance stage and 32.7 ps less setup margin on the same route.
The worst hold path now runs from a gated entry of FIFO 1 to an ungated launch register of the same
FIFO, as in run r22: at FF the gated branches, mostly cells, run ahead of the ungated leaf trees,
mostly wire, when the groups are balanced at SS.

Next
----

* Land the change with a run to GDS and a whole sign-off run.
* Balance the groups on a mix of their SS and FF arrivals, or give the gated and ungated branches
  a like mix of wire and cells, so that the FF skew between them shrinks.

The change, against commit 6418e9d
----------------------------------

.. code-block:: diff

   diff --git a/flow/elver_dre/cts.tcl b/flow/elver_dre/cts.tcl
   index 3683b85..759dd45 100644
   --- a/flow/elver_dre/cts.tcl
   +++ b/flow/elver_dre/cts.tcl
   @@ -255,16 +255,8 @@ dict for {module members} $clusters {
      set count [llength $members]
      set gate_x [expr {$sum_x / $count}]
      set gate_y [expr {$sum_y / $count}]
   -  # The feed's first buffer stands beside the root, then one every gate_step um; the gate root
   -  # itself is the last step
   +  # The feed's first buffer stands beside the root; its repeaters follow once the tree is built
      set feed [place_buffer $trunk_master clk_gate_feed_${cluster_index}_0 $root_x $spine_y $gate_trunk]
   -  set length [expr {abs($gate_x - $root_x) + abs($gate_y - $spine_y)}]
   -  set steps [expr {max(1, int(ceil($length / $gate_step)))}]
   -  for {set step 1} {$step < $steps} {incr step} {
   -    set x [expr {$root_x + ($gate_x - $root_x) * $step / double($steps)}]
   -    set y [expr {$spine_y + ($gate_y - $spine_y) * $step / double($steps)}]
   -    set feed [place_buffer $trunk_master clk_gate_feed_${cluster_index}_$step $x $y $feed]
   -  }
      set net [place_buffer $tap_master clk_gate_root_$cluster_index $gate_x $gate_y $feed]
      lappend gate_root_nets $net
      foreach iterm $members {
   @@ -274,8 +266,7 @@ dict for {module members} $clusters {
          lappend gated_nets $gated
        }
      }
   -  puts [format "Gate root %d for %d gates of %s at (%.1f, %.1f), %d feed buffers over %.1f um" \
   -    $cluster_index $count $module $gate_x $gate_y $steps $length]
   +  puts [format "Gate root %d for %d gates of %s at (%.1f, %.1f)" $cluster_index $count $module $gate_x $gate_y]
      incr cluster_index
    }
    foreach index {0 1 2 3 4 5 6 7} {
   @@ -296,6 +287,31 @@ foreach net [concat $leaf_nets $gate_root_nets $gated_nets [list $pclk_net]] {
    clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer -sink_clustering_enable \
      -dont_use_dummy_load -clk_nets [join $clock_nets " "]
    
   +# Feeds to the gate roots
   +# The tree builder moves each clock gate, and the gate root that drives them, towards the
   +# registers behind the gates: FIFO 3's gate root went from (383.3, 154.7) to (471.6, 145.1), so
   +# that a feed laid out before the tree drove 100 um of bare wire, 113.5 ps at FF on the global
   +# route (run r23). So each feed's repeaters are laid out now, from the buffer beside the trunk's
   +# root to where the gate root stands, one every gate_step um at most.
   +foreach net $gate_root_nets {
   +  set gate_root [[$net getFirstOutput] getInst]
   +  set input [$gate_root findITerm A]
   +  set feed [$input getNet]
   +  lassign [centre $gate_root] gate_x gate_y
   +  set length [expr {abs($gate_x - $root_x) + abs($gate_y - $spine_y)}]
   +  set steps [expr {max(1, int(ceil($length / $gate_step)))}]
   +  set name [string map {clk_gate_root_ clk_gate_feed_} [$gate_root getName]]
   +  $input disconnect
   +  for {set step 1} {$step < $steps} {incr step} {
   +    set x [expr {$root_x + ($gate_x - $root_x) * $step / double($steps)}]
   +    set y [expr {$spine_y + ($gate_y - $spine_y) * $step / double($steps)}]
   +    set feed [place_buffer $trunk_master ${name}_$step $x $y $feed]
   +  }
   +  $input connect $feed
   +  puts [format "%s at (%.1f, %.1f) after the tree: %d feed buffers over %.1f um" [$gate_root getName] \
   +    $gate_x $gate_y $steps $length]
   +}
   +
    # Registers far from their leaf buffer
    # The tree builder shares a tree's sinks out among its leaves by count, not by distance, so that
    # where a FIFO entry's registers lie in two clumps, some leaves drive registers 100 to 180 um away:
