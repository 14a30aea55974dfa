# Elver-DRE top floorplan

# Find the lanes and the descriptor macro
set lanes {}
set descriptor ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "vault_lane" && [regexp {u_lane([0-7])$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  } elseif {$master_name eq "fakeram7_64x256"} {
    set descriptor $inst
  }
}
if {[dict size $lanes] != 8 || $descriptor eq ""} {
  error "expected eight lanes u_lane0 to u_lane7 and one descriptor macro"
}
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]

# Size the die from the lanes: head column, four lanes a row with plain channels, spine and edge strips
set head 50.0
set channel 12.0
set spine 60.0
set strip 6.48
set margin 1.08
set core_width [expr {$head + 4 * $lane_width + 3 * $channel}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {2 * $strip + 2 * $lane_height + $spine}]
set core_height [expr {ceil($core_height / 0.54) * 0.54}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $margin}]
set die_height [expr {$core_y1 + $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "Top die %.3f x %.3f um (%.2f:1), lanes %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $lane_width $lane_height]

# Place lanes 0 to 3 in the north row and their mirrors 4 to 7 in the south row
# Lane origins sit on a multiple of 0.432 um, so that the lanes' M5 pins stay on the top's tracks.
set macro_halo 2.0
set north_y [snap [expr {$core_y1 - $strip - $lane_height}] 0.27]
set south_y [expr {ceil(($core_y0 + $strip) / 0.27) * 0.27}]
set lane_step [snap [expr {$lane_width + $channel}] 0.432]
set first_x [expr {ceil(($core_x0 + $head) / 0.432) * 0.432}]
foreach index {0 1 2 3} {
  set x [expr {$first_x + $index * $lane_step}]
  foreach {lane y orientation} [list $index $north_y R0 [expr {$index + 4}] $south_y MX] {
    set inst [dict get $lanes $lane]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
  }
}

# Keep cells out of the channels between the lanes
# The placer spilled the crossbar's middle into the channel between lanes 1 and 2 and between
# lanes 5 and 6 (96 and 55 cells of the spine's logic, run r28), and their nets ran along the
# lanes' edges where the channel meets the spine. The gcells at those lane corners are mostly
# blocked by the lanes, so the clock-tree stage's measuring route overflowed there (x 389 to
# 402 um, y 98 and 159 um), rerouted the neighbourhood for 50 iterations and came out with every
# clock group 67 to 750 ps later than its placement estimate (run r28). The channels now carry
# wires only: the shared stage's tapcell call cuts the rows with a halo of half a channel east and
# west of each macro, so that no row is left between two lanes. Placement blockages did the same
# in the first try, but the global placer counted them into the clock multiplexers' fences as
# fixed area and diverged (GPL-0304).
set channel_halo [expr {$channel / 2.0}]
rename ::tapcell ::tapcell_shared
proc ::tapcell {args} {
  global channel_halo
  set index [lsearch -exact $args -halo_width_x]
  if {$index < 0} {
    error "the shared tapcell call has no -halo_width_x"
  }
  lset args [expr {$index + 1}] $channel_halo
  puts "Top tapcell: rows cut $channel_halo um east and west of each macro (shared call: $args)"
  ::tapcell_shared {*}$args
}

# Stand the descriptor macro in the north end of the head column, pins east toward the head logic
# Its pins face away from the west edge, so the host ports keep the edge below it.
$descriptor setOrient MY
set descriptor_height [expr {[[$descriptor getMaster] getHeight] / double($dbu)}]
set descriptor_y [snap [expr {$core_y1 - $descriptor_height}] 0.27]
$descriptor setLocation [expr {round($core_x0 * $dbu)}] [expr {round($descriptor_y * $dbu)}]

# Move it right and down by less than a track, so that its M4 pins sit on the M4 rows and M5
# columns of tracks. With its pins 12 nm off the tracks, one of its nets kept a pin that the
# detailed router never reached, and the route stopped after its first pass (DRT-0206, run r17).
set pin_box [[$descriptor findITerm {rd_out[0]}] getBBox]
set pitch [expr {round(0.048 * $dbu)}]
set offset [expr {round(0.012 * $dbu)}]
set shift_x [expr {($pitch - (([$pin_box xMin] + [$pin_box xMax]) / 2 - $offset) % $pitch) % $pitch}]
set shift_y [expr {-((([$pin_box yMin] + [$pin_box yMax]) / 2 - $offset) % $pitch)}]
set location [$descriptor getLocation]
$descriptor setLocation [expr {[lindex $location 0] + $shift_x}] [expr {[lindex $location 1] + $shift_y}]
$descriptor setPlacementStatus FIRM

# Put each vault port on the die edge straight across from the lane pin that it feeds
# Lanes 0 to 3 face north and 4 to 7 south, and every port keeps its lane pin's x.
foreach index [dict keys $lanes] {
  set inst [dict get $lanes $index]
  set edge_y [expr {$index < 4 ? $die_height : 0.0}]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[regexp {^vault_(.*)$} $pin_name -> rest]} {
      set port_name vault${index}_$rest
    } elseif {$pin_name eq "vclk"} {
      set port_name vclk$index
    } elseif {$pin_name eq "vrst_n"} {
      set port_name vrst${index}_n
    } elseif {[regexp {^scan_(in|out)\[([0-7])\]$} $pin_name -> direction bit]} {
      set port_name "scan_${direction}\[[expr {8 * $index + $bit}]\]"
    } else {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port_name -layer M5 -location [list $x $edge_y] -pin_size {0.024 0.192} \
      -force_to_die_boundary
  }
}

# West edge: host-lock and core clock at the spine, descriptor above, APB and test below
set middle [expr {$die_height / 2}]
set top_of_pins [expr {$descriptor_y - 4.0}]
set top_chains {}
foreach bit {64 65 66 67} {
  lappend top_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_pin_row [concat {scan_clk test_mode scan_en} $top_chains] left $core_y0 20.0
place_pin_row [concat {pclk prst_n} [ports_matching apb_*]] left 20.0 [expr {$middle - 12.0}]
place_pin_row [ports_matching lock_*] left [expr {$middle - 12.0}] [expr {$middle - 1.0}]
place_pin_row {clk_core core_rst_n} left [expr {$middle - 1.0}] [expr {$middle + 1.0}]
place_pin_row [ports_matching desc_*] left [expr {$middle + 1.0}] $top_of_pins

# Keep the clock multiplexers beside their clock pins
# Global placement pulled the core multiplexer toward the middle of its tree, and 300 um of
# buffered wire then stood ahead of it, about 150 ps at SS. A small fence holds each one at the
# west edge, level with its pin.
foreach {net_name port_name} {clk_core_int clk_core pclk_int pclk} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "no driver of $net_name"
  }
  set multiplexer [[$net getFirstOutput] getInst]
  set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set fence_y0 [expr {floor(($pin_y - 1.5 - $core_y0) / 0.27) * 0.27 + $core_y0}]
  set region [odb::dbRegion_create $block ${net_name}_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] [expr {round($fence_y0 * $dbu)}] \
    [expr {round(($core_x0 + 4.32) * $dbu)}] [expr {round(($fence_y0 + 3.24) * $dbu)}]
  [odb::dbGroup_create $region ${net_name}_fence] addInst $multiplexer
  puts [format "Fenced %s beside %s at y %.2f um" [$multiplexer getName] $port_name $fence_y0]
}
