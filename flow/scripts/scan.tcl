# Scan chains stitched by placement
#
# Each chain holds the scan flops of one clock domain, in the order that the placement gives:
# the domain's flops are cut into strips across the block's long axis, one strip a chain, and
# each strip is walked in bands, alternately left to right and right to left. A chain starts at
# the end nearer its scan_in pin, and never ends on the first stage of a two-flop synchronizer.
# The chains are written to reports/scan_chains.txt, one flop a line, for the shift simulation.

# Height of one band of the walk, in um
set scan_band_um 2.16

# Instance that drives a net, or the port name when a port drives it
proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return [list none ""]
}

# Clock domain of a flop: the port, or the gate other than a buffer or clock gate, at the root
# of its clock net
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    lassign [scan_net_driver $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind eq "none"} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKBUF|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return ""
}

# First stage of a two-flop synchronizer
# Database names escape the brackets of a bus bit, as in u_sync.meta\[2\]$_DFF_P_.
proc scan_is_sync_first {inst} {
  return [regexp {[./]meta(\\?\[[0-9]+\\?\])?\$} [$inst getName]]
}

# Centre of an instance or of a port's first pin, in database units
proc scan_inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc scan_port_centre {bterm} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "port [$bterm getName] has no pin"
}

# Port of a bus bit
proc scan_port {name bit} {
  global block
  set bterm [$block findBTerm "$name\[$bit\]"]
  if {$bterm eq "NULL"} {
    error "no port $name\[$bit\]"
  }
  return $bterm
}

# Walk a strip of flops in bands, alternately left to right and right to left
proc scan_walk {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [scan_inst_centre $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Remove a net left with no load, and the buffers and tie cell that drove only it
# The RTL ties each chain end low, and synthesis may have put a buffer between the tie cell and
# the port.
proc scan_drop_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set master_name [[$driver getMaster] getName]
    if {![regexp {^(TIE|BUF|HB)} $master_name]} {
      error "scan_out was driven by [$driver getName] ($master_name)"
    }
    set input [expr {[string match TIE* $master_name] ? "NULL" : [[$driver findITerm A] getNet]}]
    odb::dbInst_destroy $driver
    set net $input
  }
}

# Stitch the chains of this level: scan_in[first +i] to scan_out[first +i], for count chains
proc stitch_scan_chains {first count report} {
  global block scan_band_um
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($scan_band_um * $dbu)}]

  # Group the scan flops by clock domain
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root $inst]
    if {$root eq ""} {
      error "scan flop [$inst getName] has no traceable clock"
    }
    dict lappend domains $root $inst
  }
  set total 0
  dict for {root flops} $domains {
    incr total [llength $flops]
  }
  if {[dict size $domains] > $count} {
    error "[dict size $domains] clock domains for $count chains"
  }

  # Share the chains among the domains by flop count, at least one each
  set shares {}
  set given 0
  dict for {root flops} $domains {
    set share [expr {max(1, int(floor(double($count) * [llength $flops] / $total)))}]
    dict set shares $root $share
    incr given $share
  }
  while {$given < $count} {
    # One more chain to the domain with the longest chains
    set longest ""
    dict for {root share} $shares {
      set length [expr {double([llength [dict get $domains $root]]) / $share}]
      if {$longest eq "" || $length > $best} {
        set longest $root
        set best $length
      }
    }
    dict incr shares $longest
    incr given
  }

  # Cut each domain into strips across the long axis
  set die [$block getDieArea]
  set wide [expr {[$die dx] >= [$die dy]}]
  set chains {}
  dict for {root flops} $domains {
    set share [dict get $shares $root]
    set keyed {}
    foreach inst $flops {
      lassign [scan_inst_centre $inst] x y
      lappend keyed [list [expr {$wide ? $x : $y}] $inst]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] {
      lappend sorted [lindex $entry 1]
    }
    set size [llength $sorted]
    for {set strip 0} {$strip < $share} {incr strip} {
      set from [expr {$strip * $size / $share}]
      set to [expr {($strip + 1) * $size / $share - 1}]
      set members [lrange $sorted $from $to]
      set sum 0
      foreach inst $members {
        lassign [scan_inst_centre $inst] x y
        incr sum [expr {$wide ? $x : $y}]
      }
      lappend chains [list [expr {$sum / [llength $members]}] $root [scan_walk $members $band]]
    }
  }

  # Pair the chains with the ports in order along the long axis
  set ports {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lassign [scan_port_centre [scan_port scan_in $bit]] x y
    lappend ports [list [expr {$wide ? $x : $y}] $bit]
  }
  set ports [lsort -integer -index 0 $ports]
  set chains [lsort -integer -index 0 $chains]

  set out [open $report w]
  puts $out "# Scan chains of [$block getName], written by flow/scripts/scan.tcl"
  puts $out "# chain <bit> <clock root> <length>, then one scan flop a line from scan_in to scan_out"
  foreach chain $chains port $ports {
    lassign $chain centre root flops
    set bit [lindex $port 1]
    set in_port [scan_port scan_in $bit]
    set out_port [scan_port scan_out $bit]

    # Start at the end nearer the scan_in pin
    lassign [scan_port_centre $in_port] px py
    lassign [scan_inst_centre [lindex $flops 0]] fx fy
    lassign [scan_inst_centre [lindex $flops end]] lx ly
    if {abs($lx - $px) + abs($ly - $py) < abs($fx - $px) + abs($fy - $py)} {
      set flops [lreverse $flops]
    }

    # Move a synchronizer's first stage off the end
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0 && [scan_is_sync_first [lindex $flops $index]]} {incr index -1} {}
    if {$index < 0} {
      error "chain $bit holds only synchronizer first stages"
    }
    if {$index != $last} {
      set keep [lindex $flops $index]
      set flops [linsert [lreplace $flops $index $index] end $keep]
    }

    # Join scan_in, each flop's SI from the previous QN, and scan_out
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$bit"]
      $in_port connect $net
    }
    foreach inst $flops {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        error "[$inst getName]/SI is already joined to [[$si getNet] getName]"
      }
      $si connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
        $qn connect $net
      }
    }
    set old [$out_port getNet]
    if {$old ne "NULL"} {
      $out_port disconnect
      scan_drop_dead_driver $old
    }
    $out_port connect $net

    puts $out "chain $bit $root [llength $flops]"
    foreach inst $flops {
      puts $out "  [$inst getName]"
    }
    puts "Scan chain $bit: [llength $flops] flops of $root, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  }
  close $out
}
