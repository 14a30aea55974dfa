# Clock insertion and skew

# Static timing here does not depend on the thread count: take the make's
set ::kit_threads $::env(NUM_CORES)
source [file join [file dirname [file normalize [info script]]] .. flow scripts kit.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow scripts edge.tcl]

set clock_db [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : [file join $build_dir 5_cts.odb]}]
set report_path [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : [file join $build_dir reports clocks.txt]}]
set corners {SS FF}
set failures 0

# Limits of one clock domain in ps: insertion, then skew
# The environment can override both for every domain.
proc domain_limits {clock} {
  global level
  if {$level eq "elver_dre" && $clock eq "clk_core"} {
    set limits {595 100}
  } else {
    set limits {350 80}
  }
  if {[info exists ::env(MAX_INSERTION_PS)]} {
    lset limits 0 $::env(MAX_INSERTION_PS)
  }
  if {[info exists ::env(MAX_SKEW_PS)]} {
    lset limits 1 $::env(MAX_SKEW_PS)
  }
  return $limits
}

# Print one line to the log and the report
set report [open $report_path w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}

# Print one result and count a failure
proc verdict {ok name detail} {
  global failures
  if {$ok} {
    say [format "PASS  %-30s %s" $name $detail]
  } else {
    say [format "FAIL  %-30s %s" $name $detail]
    incr failures
  }
}

# Read the design with the tree built, at the slow and fast corners
say "Checking $level clocks on $clock_db at [join $corners { and }]"
read_db $clock_db
read_kit_corners $corners
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
# Read the extracted wires of a routed database, or estimate those of a placed one
if {[info exists ::env(SPEF_FILE)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Measure each register's clock latency, midway between early and late, as the port budgets do
# Clock gates and macros are left out here, and the macros are listed after.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set clock_names {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    lappend clock_names [get_name $clock]
  }
}
foreach clock [lsort $clock_names] {
  if {![dict exists $latencies $clock]} {
    # At the top, a vault clock goes straight to its lane, whose own report covers its tree
    if {$level eq "elver_dre" && [string match vclk* $clock]} {
      say [format "INFO  %-30s %s" "latency of $clock" "no top register; it clocks only its lane's vclk pin, listed below"]
    } else {
      verdict 0 "latency of $clock" "no register is clocked by it"
    }
    continue
  }
  lassign [domain_limits $clock] insertion_limit skew_limit

  # Check that a tree stands between the clock and its registers
  # A leaf of the built trees clocks a few dozen registers, and an untreed net thousands.
  set loads {}
  foreach pin [dict keys [dict get $latencies $clock]] {
    dict incr loads [[[sta::sta_to_db_pin $pin] getNet] getName]
  }
  set widest 0
  dict for {net count} $loads {
    if {$count > $widest} {
      set widest $count
      set widest_net $net
    }
  }
  verdict [expr {$widest <= 64}] "tree of $clock" "at most $widest registers on one net ($widest_net), 64 allowed"

  say [format "%-10s %-6s %9s %9s %9s %9s %9s" clock corner registers "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
  foreach corner $corners {
    set times {}
    dict for {pin pin_corners} [dict get $latencies $clock] {
      lappend times [expr {1e12 * [dict get $pin_corners $corner]}]
    }
    set times [lsort -real $times]
    set least [lindex $times 0]
    set most [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$most - $least}]
    say [format "%-10s %-6s %9d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $times] $least $mean $most $skew]
    verdict [expr {$most <= $insertion_limit}] "insertion of $clock at $corner" \
      [format "%.1f ps (%s at most)" $most $insertion_limit]
    verdict [expr {$skew <= $skew_limit}] "skew of $clock at $corner" \
      [format "%.1f ps (%s at most)" $skew $skew_limit]
  }
}

# List the macros' clock pins against their register trees
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || ![$iterm isInputSignal] || ![sta::is_clock $pin]} {
      continue
    }
    dict for {clock pin_corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      set times {}
      foreach corner $corners {
        lappend times [format "%s %.1f ps" $corner [expr {1e12 * [dict get $pin_corners $corner]}]]
      }
      say [format "INFO  macro pin %-44s %-8s %s" [get_full_name $pin] $clock [join $times {, }]]
    }
  }
}

# Balance the top's boundary registers to each lane, and measure clk_core through the hierarchy
# The lane's views record the arrival of its core-edge registers and of all its registers.
if {$level eq "elver_dre"} {
  set lane_dir [expr {[info exists ::env(LANE_DIR)] ? $::env(LANE_DIR) : [file join [file dirname $build_dir] vault_lane]}]
  set balance_limit [expr {[info exists ::env(MAX_BALANCE_PS)] ? $::env(MAX_BALANCE_PS) : 10}]
  set top_registers [dict get $latencies clk_core]
  set register_pins {}
  dict for {pin pin_corners} $top_registers {
    dict set register_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin_corners
  }
  foreach corner $corners {
    set lane_figures [dict create]
    set arrival_path [file join $lane_dir vault_lane_$corner.arrival]
    if {![file exists $arrival_path]} {
      verdict 0 "lane arrivals at $corner" "$arrival_path is missing"
      continue
    }
    set arrival_file [open $arrival_path]
    foreach line [split [string trim [read $arrival_file]] "\n"] {
      if {![regexp {^(\S+) ([-0-9.]+)$} $line -> key value]} {
        close $arrival_file
        error "unparsed line in $arrival_path: $line"
      }
      dict set lane_figures $key $value
    }
    close $arrival_file
    foreach key {edge_mean all_min all_max} {
      if {![dict exists $lane_figures $key]} {
        error "$arrival_path has no $key"
      }
    }

    set times {}
    dict for {name pin_corners} $register_pins {
      lappend times [expr {1e12 * [dict get $pin_corners $corner]}]
    }
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    say [format "%-10s %-6s top registers %.1f to %.1f ps, lane core-edge registers %.1f ps and all %.1f to %.1f ps after the lane pin" \
      clk_core $corner $least $most [dict get $lane_figures edge_mean] [dict get $lane_figures all_min] [dict get $lane_figures all_max]]

    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
      if {[[$inst getMaster] getName] ne "vault_lane"} {
        continue
      }
      set clock_pin [get_pins "[$inst getName]/clk_core"]
      set pin_time [expr {1e12 * [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] clk_core $corner]}]
      set lane_edge [expr {$pin_time + [dict get $lane_figures edge_mean]}]
      set least [expr {min($least, $pin_time + [dict get $lane_figures all_min])}]
      set most [expr {max($most, $pin_time + [dict get $lane_figures all_max])}]

      # Top registers that drive or capture the lane's core edge
      set edge {}
      foreach iterm [$inst getITerms] {
        if {![is_core_edge_pin [[$iterm getMTerm] getName]]} {
          continue
        }
        foreach register [edge_registers [$iterm getNet] 4 [$iterm isOutputSignal]] {
          set name [$register getName]
          if {[dict exists $register_pins $name]} {
            dict set edge $name [expr {1e12 * [dict get $register_pins $name $corner]}]
          }
        }
      }
      if {[dict size $edge] == 0} {
        verdict 0 "boundary of [$inst getName] at $corner" "no top register found at its core edge"
        continue
      }
      set top_edge [expr {[tcl::mathop::+ {*}[dict values $edge]] / [dict size $edge]}]
      verdict [expr {abs($top_edge - $lane_edge) <= $balance_limit}] "boundary of [$inst getName] at $corner" \
        [format "%d top registers at %.1f ps, lane pin %.1f ps and its core-edge registers %.1f ps, %+.1f ps apart (%s at most)" \
        [dict size $edge] $top_edge $pin_time $lane_edge [expr {$top_edge - $lane_edge}] $balance_limit]
    }
    lassign [domain_limits clk_core] insertion_limit skew_limit
    verdict [expr {$most <= $insertion_limit}] "clk_core through lanes at $corner" \
      [format "insertion %.1f ps (%s at most)" $most $insertion_limit]
    verdict [expr {$most - $least <= $skew_limit}] "clk_core skew through lanes at $corner" \
      [format "%.1f ps (%s at most)" [expr {$most - $least}] $skew_limit]
  }
}

close $report
if {$failures > 0} {
  puts "$failures clock checks failed"
  exit 1
}
puts "All clock checks passed"
