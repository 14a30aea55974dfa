# Top clock trees: a placed clk_core trunk, leaf trees below its taps, and balanced groups
#
# The stock tree builder failed the top in two ways (run r14). It left the clock multiplexer and
# its own root buffer each driving some 300 um of bare wire (about 270 ps apiece at SS), and it
# put the 64 ingress clock gates on a tree of their own, which clocked the gated FIFO registers
# 217 ps at FF ahead of the ungated registers that read them. So this stage builds the plan's
# trunk itself: an H-tree of placed buffers from the multiplexer at the west edge to the spine's
# middle and out to eight taps along the spine. The tree builder then makes only the leaf trees,
# one for the ungated registers of each tap and one behind each clock gate. Last, each group's
# mean arrival is brought to the latest group's by delay buffers at the group's root, and the
# lanes hang on the trunk for the balance stage to trim.

source [file join [file dirname [info script]] .. scripts kit.tcl]

read_db [file join $build_dir 4_place.odb]
read_kit_corners {SS FF}
read_sdc_strict $sdc_file
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M3
# The global router takes M4 to M7 only for a tree's inner nets; its leaf nets, and most of the
# wire behind the clock gates, lay on M1 to M3 (run r18: 82% of the ungated leaf trees' wire).
# Estimated on M5, the gated FIFO registers came out balanced at placement and 170 ps later than
# the ungated ones at FF on the global route, which left 4,628 hold misses (run r18).
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M3
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use $dont_use_cells

# Buffer long data wires before the tree
# The placement's own repair left single buffers driving 180 to 500 um across the spine: the job
# broadcast to lanes 2, 3, 6 and 7, and the lanes' done flags to the control column. On the
# global route's wires these took 1.0 to 2.6 ns at SS (run r18, setup -2,162 ps). A repeater
# every 120 um at most bounds each such wire to a few tens of ps.
estimate_parasitics -placement
repair_design -max_wire_length 120
detailed_placement
check_placement -verbose

# Clock buffers in SLVT
# On the trunk's 70 um steps, BUFx12f in SLVT reached the taps 86 ps sooner at SS than BUFx16f in
# LVT, 426 ps against 512 (run r16). The few hundred clock buffers add little to the SLVT share.
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set tap_master $trunk_master
set tree_buffer BUFx12f_ASAP7_75t_SL

# Instance centre in um
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A buffer at a point, between a driving net and a new net
proc place_buffer {master name x y input_net} {
  global block dbu
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  set width [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu - $height / 2)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Buffers every max_step um along a straight run, the last one at the end point
proc buffer_run {prefix x0 y0 x1 y1 input_net max_step} {
  global trunk_master
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $max_step)))}]
  set net $input_net
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    set net [place_buffer $trunk_master ${prefix}_$step $x $y $net]
  }
  return $net
}

# The core multiplexer and the nets that it clocks
set core_net [$block findNet clk_core_int]
set pclk_net [$block findNet pclk_int]
if {$core_net eq "NULL" || $pclk_net eq "NULL"} {
  error "no clk_core_int or pclk_int net"
}
set core_mux [[$core_net getFirstOutput] getInst]

# Size the multiplexers up
# Synthesis maps each to an AO21x1, which takes 80 ps at SS to drive a tree's first buffer.
foreach mux [list $core_mux [[$pclk_net getFirstOutput] getInst]] {
  set master_name [[$mux getMaster] getName]
  if {[regexp {^(AO21)x1_ASAP7_75t_[RLS]+$} $master_name -> function]} {
    $mux swapMaster [$db findMaster ${function}x2_ASAP7_75t_SL]
    puts "Sized [$mux getName] from $master_name to ${function}x2_ASAP7_75t_SL"
  }
}

# Clock gates in SLVT at twice the drive
# Every cell on the top's clock paths is SLVT, so that branches balanced at SS stay balanced at FF:
# with the LVT delay buffers and the RVT gates of the first run, the gated registers ran 60 ps
# ahead of the ungated ones at FF while level at SS (run r17).
set gate_master [$db findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Take the lanes' and the descriptor macro's clock pins off clk_core_int
# The lanes hang on the trunk below, at a tap that reaches them early enough, and the macro on
# the nearest leaf of its tap's tree.
set lane_pins {}
set macro_pins {}
set registers {}
set gates {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "vault_lane"} {
    lappend lane_pins $iterm
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macro_pins $iterm
  } elseif {[string match ICG* $master_name]} {
    lappend gates $iterm
  } elseif {[regexp {^(SDF|DFF)} $master_name]} {
    lappend registers $iterm
  } else {
    error "unexpected sink [$inst getName] ($master_name) on clk_core_int"
  }
}
foreach iterm [concat $lane_pins $macro_pins $registers $gates] {
  $iterm disconnect
}
puts "clk_core_int: [llength $registers] registers, [llength $gates] clock gates, [llength $lane_pins] lanes, [llength $macro_pins] macros"

# Trunk geometry
# The H-tree's root stands in the middle of the spine, level with the lanes' inner edges. The
# trunk runs to it from the multiplexer along the spine, and then halves three times to eight
# taps, one over each eighth of the core's width.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set spine_y0 ""
set spine_y1 ""
foreach iterm $lane_pins {
  lassign [centre [$iterm getInst]] x y
  set box [[$iterm getInst] getBBox]
  if {[[$iterm getInst] getOrient] eq "MX"} {
    set edge [expr {[$box yMax] / double($dbu)}]
    if {$spine_y0 eq "" || $edge > $spine_y0} {
      set spine_y0 $edge
    }
  } else {
    set edge [expr {[$box yMin] / double($dbu)}]
    if {$spine_y1 eq "" || $edge < $spine_y1} {
      set spine_y1 $edge
    }
  }
}
if {$spine_y0 eq "" || $spine_y1 eq ""} {
  error "no lanes in both rows to find the spine"
}
set spine_y [expr {($spine_y0 + $spine_y1) / 2.0}]
set core_width [expr {$core_x1 - $core_x0}]
set max_step 80.0
lassign [centre $core_mux] mux_x mux_y
set root_x [expr {$core_x0 + $core_width / 2.0}]
puts [format "Trunk from (%.1f, %.1f) to the spine's middle (%.1f, %.1f), spine %.1f to %.1f um" \
  $mux_x $mux_y $root_x $spine_y $spine_y0 $spine_y1]

# Run from the multiplexer to the root, first across to the spine's middle line
set net [place_buffer $trunk_master clk_trunk_0 [expr {$mux_x + 3.0}] $mux_y $core_net]
set net [buffer_run clk_trunk_0 [expr {$mux_x + 3.0}] $spine_y $root_x $spine_y $net $max_step]
set trunk_nets [list $net]
set level_nets [list [list $root_x $net]]
set half [expr {$core_width / 4.0}]
foreach level {1 2 3} {
  set next {}
  foreach node $level_nets {
    lassign $node x parent
    foreach side {0 1} {
      set child_x [expr {$side == 0 ? $x - $half : $x + $half}]
      set index [llength $next]
      set child [buffer_run clk_trunk_${level}_$index $x $spine_y $child_x $spine_y $parent $max_step]
      lappend next [list $child_x $child]
      lappend trunk_nets $child
    }
  }
  set level_nets $next
  set half [expr {$half / 2.0}]
}

# Sinks to taps by their x
# Each tap drives its ungated registers through one buffer that roots their leaf tree.
set tap_nets {}
set tap_x {}
foreach node $level_nets {
  lassign $node x net
  lappend tap_x $x
  lappend tap_nets $net
}
proc tap_of {inst} {
  global tap_x core_x0 core_width
  lassign [centre $inst] x y
  set index [expr {int(($x - $core_x0) / ($core_width / 8.0))}]
  return [expr {min(7, max(0, $index))}]
}
set leaf_roots {}
set leaf_nets {}
foreach index {0 1 2 3 4 5 6 7} {
  set root [place_buffer $tap_master clk_leaf_root_$index [lindex $tap_x $index] $spine_y [lindex $tap_nets $index]]
  lappend leaf_nets $root
  lappend leaf_roots [$block findInst clk_leaf_root_$index]
}
foreach iterm $registers {
  $iterm connect [lindex $leaf_nets [tap_of [$iterm getInst]]]
}

# The APB tree takes the scan clock from the trunk in test mode
# Synthesis shares one AND2 (scan_clk and test_mode) between the two multiplexers, so in shift the
# APB registers got the scan clock through the pclk multiplexer and its own short tree at 124 ps at
# SS, while the core registers got it through the trunk at a mean of 670 ps, and sign-off's
# port-register skew for scan_clk read 545.6 ps against 500, with 34 of the 74 outputs missing
# hold at FF (run r27). The pclk multiplexer's test input now takes the clock from the trunk tap
# nearest to it, through repeaters and an AND2 with test_mode of its own, so that in test mode the
# APB tree hangs below the trunk like a leaf tree. The function stays as written: in test mode the
# trunk carries scan_clk, and outside it the AND2 gives 0, as the shared one did.
set pclk_mux [[$pclk_net getFirstOutput] getInst]
set pclk_scan_pin [$pclk_mux findITerm B]
set shared_and_net [$pclk_scan_pin getNet]
if {$shared_and_net eq "NULL" || [$shared_and_net getFirstOutput] eq "NULL"} {
  error "the pclk multiplexer's B input has no driver"
}
set shared_and [[$shared_and_net getFirstOutput] getInst]
if {![string match AND2* [[$shared_and getMaster] getName]]} {
  error "the pclk multiplexer's B input comes from [[$shared_and getMaster] getName], not an AND2"
}
# One of the AND2's inputs comes from the scan_clk port, through the port's input buffer, and
# the other from test_mode
proc port_behind {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set test_mode_net ""
set scan_clk_net ""
foreach pin {A B} {
  set net [[$shared_and findITerm $pin] getNet]
  switch -- [port_behind $net] {
    scan_clk {set scan_clk_net $net}
    test_mode {set test_mode_net $net}
  }
}
if {$test_mode_net eq "" || $scan_clk_net eq ""} {
  error "the shared AND2 [$shared_and getName] does not join scan_clk and test_mode"
}
lassign [centre $pclk_mux] apb_x apb_y
set nearest_tap ""
foreach x $tap_x net $tap_nets {
  set distance [expr {abs($x - $apb_x) + abs($spine_y - $apb_y)}]
  if {$nearest_tap eq "" || $distance < $best_tap} {
    set nearest_tap $net
    set best_tap $distance
    set nearest_x $x
  }
}
set apb_feed [buffer_run clk_apb_feed $nearest_x $spine_y $apb_x $apb_y $nearest_tap $max_step]
set apb_gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_SL] clk_apb_scan_gate]
set apb_gate_net [odb::dbNet_create $block clk_apb_scan]
$apb_gate_net setSigType CLOCK
[$apb_gate findITerm A] connect $apb_feed
[$apb_gate findITerm B] connect $test_mode_net
[$apb_gate findITerm Y] connect $apb_gate_net
$apb_gate setLocation [expr {round(($apb_x + 2.0) * $dbu)}] [expr {round($apb_y * $dbu)}]
$apb_gate setPlacementStatus PLACED
$pclk_scan_pin disconnect
$pclk_scan_pin connect $apb_gate_net
puts [format "APB scan clock from the trunk tap at x %.1f, %.1f um from the pclk multiplexer %s" \
  $nearest_x $best_tap [$pclk_mux getName]]

# Clock gates from the trunk's root, one buffered feed for each ingress FIFO's gates
# A gate and the leaf tree behind it take about 310 ps at SS, against some 150 ps for an ungated
# leaf tree, so the gates take the clock from the root in the spine's middle, where it arrives
# some 200 ps before the taps. One buffer beside the root takes the clock for all eight feeds,
# so that the root's own net stays short: on the global route's wires, with the gate roots on it,
# the root net took 130 ps to the first level-1 buffer at SS against 35 at placement (run r17).
# Each feed then runs from there to its FIFO's gates with a repeater every 50 um at most. A
# single net from one buffer at the gates' centre to all eight gate roots, 225 um wide, took
# 174.7 ps at FF once extracted and clocked FIFO 3's registers that much late (run r20).
set root_net [lindex $trunk_nets 0]
set gate_step 50.0
set clusters {}
foreach iterm $gates {
  set gate [$iterm getInst]
  dict lappend clusters [file dirname [$gate getName]] $iterm
}
set gate_trunk [place_buffer $trunk_master clk_gate_trunk $root_x $spine_y $root_net]
set gate_root_nets {}
set gated_nets {}
set cluster_index 0
dict for {module members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $members {
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $members]
  set gate_x [expr {$sum_x / $count}]
  set gate_y [expr {$sum_y / $count}]
  # The feed's first buffer stands beside the root, then one every gate_step um; the gate root
  # itself is the last step
  set feed [place_buffer $trunk_master clk_gate_feed_${cluster_index}_0 $root_x $spine_y $gate_trunk]
  set length [expr {abs($gate_x - $root_x) + abs($gate_y - $spine_y)}]
  set steps [expr {max(1, int(ceil($length / $gate_step)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {$root_x + ($gate_x - $root_x) * $step / double($steps)}]
    set y [expr {$spine_y + ($gate_y - $spine_y) * $step / double($steps)}]
    set feed [place_buffer $trunk_master clk_gate_feed_${cluster_index}_$step $x $y $feed]
  }
  set net [place_buffer $tap_master clk_gate_root_$cluster_index $gate_x $gate_y $feed]
  lappend gate_root_nets $net
  foreach iterm $members {
    $iterm connect $net
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend gated_nets $gated
    }
  }
  puts [format "Gate root %d for %d gates of %s at (%.1f, %.1f), %d feed buffers over %.1f um" \
    $cluster_index $count $module $gate_x $gate_y $steps $length]
  incr cluster_index
}
foreach index {0 1 2 3 4 5 6 7} {
  set net [lindex $leaf_nets $index]
  puts [format "Tap %d at x %.1f: %d registers" $index [lindex $tap_x $index] [expr {[llength [$net getITerms]] - 1}]]
}

# Leaf trees
# The builder's dummy loads stop it with CTS-0118 on this kit's views, so it adds none.
# Each FIFO's gate root net gets a tree of its own too: left to one buffer, it carried the clock
# over 81 ps of wire to its eight gates with a slew of 245 ps at FF, the slowest part of the gated
# branches and the source of most hold misses after the balance stage (run r19).
suppress_message CTS 179
set clock_nets {}
foreach net [concat $leaf_nets $gate_root_nets $gated_nets [list $pclk_net]] {
  lappend clock_nets [$net getName]
}
# The trees' nets take the default routing rule. The tree builder's own rule (double spacing)
# sat on the nets at the top's hardest route markers: run r31's two M4 spacing markers, run r32's
# router short between VDD and a first-level gated clock net of ingress FIFO 7 (rule CTS_NDR_61)
# and its M4 spacing marker (probe sessions on the routed databases); a rebuild of the top on five
# threads left a short between VDD and the root net of ingress FIFO 2's gated tree, not probed.
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer -sink_clustering_enable \
  -dont_use_dummy_load -apply_ndr none -clk_nets [join $clock_nets " "]

# Gate-root trees follow the clock gates that the tree builder moved
# The tree builder moves each clock gate to the centre of its output net's bounding box. Run r23's
# tree builder also took gate root 4 along to its gates; with the port buffers of run r28 it built
# that root's tree at the gates' placed centre (383.3, 154.6) and then moved the eight gates of
# ingress FIFO 3 to about (469, 145), and the tree's last nets ran 86 um to them: on the global
# route that group came 349.5 ps later than its placement estimate and set every other group's
# target (scratch run on run r15's lane views). Moving the gates to their registers' centres
# before the tree builder was tried first (up to 110.6 um, in run r28's first attempt) and left out
# again. So, once the trees stand, each gate root whose gates now lie over 20 um from it moves to
# their centre with the buffers of its tree, and its feed from the trunk's root is laid again
# towards it with a repeater every gate_step um. On run r28's placement no gate root needed it.
set root_moves 0
set cluster_index 0
dict for {module members} $clusters {
  set root_inst [$block findInst clk_gate_root_$cluster_index]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $members {
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set gate_x [expr {$sum_x / [llength $members]}]
  set gate_y [expr {$sum_y / [llength $members]}]
  lassign [centre $root_inst] root_inst_x root_inst_y
  set dx [expr {$gate_x - $root_inst_x}]
  set dy [expr {$gate_y - $root_inst_y}]
  if {abs($dx) + abs($dy) > 20.0} {
    # The root and every buffer between it and its gates
    set movers [list $root_inst]
    set pending [list [[$root_inst findITerm Y] getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set inst [$sink getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend movers $inst
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    foreach inst $movers {
      set location [$inst getLocation]
      $inst setLocation [expr {[lindex $location 0] + round($dx * $dbu)}] [expr {[lindex $location 1] + round($dy * $dbu)}]
    }
    # The feed again, from its first buffer beside the trunk's root
    set first_feed [$block findInst clk_gate_feed_${cluster_index}_0]
    set feed_net [[$first_feed findITerm Y] getNet]
    set root_input [$root_inst findITerm A]
    set old_feeds {}
    set net $feed_net
    while {1} {
      set next ""
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [string match clk_gate_feed_${cluster_index}_* [[$sink getInst] getName]]} {
          set next [$sink getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      lappend old_feeds $next
      set net [[$next findITerm Y] getNet]
    }
    $root_input disconnect
    foreach inst $old_feeds {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    lassign [centre $first_feed] x0 y0
    set length [expr {abs($gate_x - $x0) + abs($gate_y - $y0)}]
    set steps [expr {max(1, int(ceil($length / $gate_step)))}]
    set net $feed_net
    for {set step 1} {$step < $steps} {incr step} {
      set net [place_buffer $trunk_master clk_gate_refeed_${cluster_index}_$step \
        [expr {$x0 + ($gate_x - $x0) * $step / double($steps)}] [expr {$y0 + ($gate_y - $y0) * $step / double($steps)}] $net]
    }
    $root_input connect $net
    puts [format "Gate root %d moved %.1f um to its gates at (%.1f, %.1f) with %d tree buffers; feed laid again with %d repeaters over %.1f um" \
      $cluster_index [expr {abs($dx) + abs($dy)}] $gate_x $gate_y [expr {[llength $movers] - 1}] [expr {$steps - 1}] $length]
    incr root_moves
  }
  incr cluster_index
}
puts "Gate roots moved to their gates: $root_moves"

# Registers far from their leaf buffer
# The tree builder shares a tree's sinks out among its leaves by count, not by distance, so that
# where a FIFO entry's registers lie in two clumps, some leaves drive registers 100 to 180 um away:
# 256 clock pins, all behind the gates of FIFOs 3 and 7, lay over 60 um from their driver, with
# 148 ps of leaf wire at FF and a clock slew of 447 ps at TT (run r20). Each register over
# far_limit from its driver moves to the nearest leaf of the same tree within far_limit; those
# left are grouped, and each group gets a leaf buffer of its own, fed from the tree's root net
# through a repeater every gate_step um, about as many stages as the tree's own levels.
# A leaf takes moved registers only up to far_leaf_cap clock pins. Without a cap, the moves piled
# onto one leaf of each of three entries of ingress FIFO 7, which ended with 36, 39 and 43
# registers while the same entries' other leaves held 1 to 14; one BUFx12f in SLVT, the strongest
# clock buffer, then gave 77.6 ps of clock slew at TT over 52 um of sinks, against 60 (run r30's
# sign-off). A register that finds no leaf under the cap joins the fed groups.
set far_leaf_cap 24
set far_limit 40.0
set far_count 0
set far_moved 0
set far_groups 0
proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
foreach root_name $clock_nets {
  set root [$block findNet $root_name]
  if {$root eq "NULL" || [$root getFirstOutput] eq "NULL"} {
    error "clock root net $root_name lost its driver"
  }
  # The tree's buffers and the registers on each of its nets
  set leaves [dict create]
  set leaf_loads [dict create]
  set sinks {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [[$net getFirstOutput] getInst]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master_name]} {
        lappend sinks [list $iterm $driver]
        dict set leaves [$net getName] [list $driver $net]
        dict incr leaf_loads [$net getName]
      }
    }
  }
  set orphans {}
  foreach sink $sinks {
    lassign $sink iterm driver
    set register [$iterm getInst]
    if {[distance $register $driver] <= $far_limit} {
      continue
    }
    incr far_count
    set nearest ""
    dict for {leaf_name leaf} $leaves {
      lassign $leaf leaf_driver leaf_net
      set d [distance $register $leaf_driver]
      if {$d <= $far_limit && [dict get $leaf_loads $leaf_name] < $far_leaf_cap && ($nearest eq "" || $d < $best)} {
        set nearest $leaf_net
        set best $d
      }
    }
    if {$nearest ne ""} {
      dict incr leaf_loads [[$iterm getNet] getName] -1
      $iterm disconnect
      $iterm connect $nearest
      dict incr leaf_loads [$nearest getName]
      incr far_moved
    } else {
      lappend orphans $iterm
    }
  }
  # Group what is left around a seed, and feed each group from the root
  set root_driver [[$root getFirstOutput] getInst]
  lassign [centre $root_driver] x0 y0
  while {[llength $orphans] > 0} {
    set seed [[lindex $orphans 0] getInst]
    set group {}
    set rest {}
    foreach iterm $orphans {
      if {[distance [$iterm getInst] $seed] <= $far_limit} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set orphans $rest
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x1 [expr {$sum_x / [llength $group]}]
    set y1 [expr {$sum_y / [llength $group]}]
    set name clk_far_$far_groups
    set feed [place_buffer $trunk_master ${name}_0 $x0 $y0 $root]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $gate_step)))}]
    for {set step 1} {$step < $steps} {incr step} {
      set feed [place_buffer $trunk_master ${name}_$step \
        [expr {$x0 + ($x1 - $x0) * $step / double($steps)}] [expr {$y0 + ($y1 - $y0) * $step / double($steps)}] $feed]
    }
    set leaf_net [place_buffer $trunk_master ${name}_leaf $x1 $y1 $feed]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    puts [format "%s: %d registers of %s at (%.1f, %.1f), %d feed buffers over %.1f um" \
      $name [llength $group] $root_name $x1 $y1 $steps $length]
    incr far_groups
  }
}
# Tree buffers left with no load go, until none is left
set removed 0
set idle 1
while {$idle > 0} {
  set idle 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr idle
    }
  }
  incr removed $idle
}
puts "Registers over $far_limit um from their leaf: $far_count; $far_moved moved to a nearer leaf, the rest in $far_groups fed groups; $removed idle leaf buffers removed"

# Wide nets of the tree builder split in two
# The tree builder gave leaf root 4, in the spine's crowded middle, two nets that each fed 14 and
# 16 leaf buffers over 42 by 24 um; routed as chains, their far loads sat 2.4 kOhm from the driver
# and took 52 and 61 ps of wire at SS with 178 to 207 ps of slew, where a net of 12 loads over the
# same area took 14 ps (run r31's extraction). Those late leaves were the launch side of run r31's
# worst setup path, made the group late on the route, and were later still at FF. A leaf of 22
# registers spread over 48 by 18 um gave 102.1 ps of clock slew at TT (run r31's sign-off). So a
# net of the tree builder that feeds more than split_loads clock buffers or clock gates, or one
# that clocks registers spread over more than split_span um (half perimeter), is split: its loads
# are cut in two halves along the longer side, a copy of its driver on the same input feeds the
# second half from that half's centre, and the driver moves to the first half's centre. Both
# halves are checked again, and so is the input net once it is the tree builder's.
set split_loads 8
set split_span 50.0
set split_count 0
proc load_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
proc move_centre {inst x y} {
  global dbu
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
set pending {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend pending $output
    }
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [[$net getFirstOutput] getInst]
  set loads {}
  set gate_loads 0
  set register_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads $iterm
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master_name] || [string match ICG* $master_name]} {
      incr gate_loads
    } elseif {[regexp {^(SDF|DFF)} $master_name]} {
      incr register_loads
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  lassign [load_box $loads] x0 y0 x1 y1
  set span [expr {($x1 - $x0) + ($y1 - $y0)}]
  if {$gate_loads <= $split_loads && !($register_loads > 0 && $span > $split_span)} {
    continue
  }
  # Halves along the longer side
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [centre [$iterm getInst]] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  set first [lrange $sorted 0 [expr {$half - 1}]]
  set second [lrange $sorted $half end]
  set input [[$driver findITerm A] getNet]
  set name [$driver getName]_split_$split_count
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $new_net
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $new_net
  }
  move_centre $copy {*}[centroid $second]
  move_centre $driver {*}[centroid $first]
  incr split_count
  puts [format "Split %s: %d loads (%d buffers or gates, %d registers) over %.1f um, %d and %d" \
    [$net getName] [llength $loads] $gate_loads $register_loads $span [llength $first] [llength $second]]
  lappend pending $net $new_net
  set input_driver [$input getFirstOutput]
  if {$input_driver ne "NULL" && [string match clkbuf_* [[$input_driver getInst] getName]]} {
    lappend pending $input
  }
}
puts "Wide tree nets split: $split_count"

# Balance the groups, hang the macros and lanes, and repair
source [file join [file dirname [info script]] cts_groups.tcl]
