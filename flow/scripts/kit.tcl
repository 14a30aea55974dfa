# Kit and design setup

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set repo_dir [file dirname $flow_dir]
set netlist $::env(NETLIST)
set sdc_file $::env(SDC_FILE)
# Every flow stage runs on eight threads, whatever the make's NUM_CORES, so that a stage repeats
# exactly: the placer's result follows its thread count (a rebuild of the top on five threads placed
# the same netlist differently from run r32's on ten), and a stage's hash records its inputs, which
# this file is one of, not the make's settings. The detailed routes and the lane's change after
# routing pin their own counts. The project's check scripts (scripts/) set ::kit_threads from
# NUM_CORES before they source this file, since their timing does not depend on it.
if {[info exists ::kit_threads]} {
  set_thread_count $::kit_threads
} else {
  set_thread_count 8
}

# Routing layers and site by level
set site asap7sc7p5t
set min_layer M2
if {$level eq "vault_lane"} {
  set max_layer M6
  set pin_layer M6
} else {
  set max_layer M7
  set pin_layer M7
}

# Cells that no stage may add
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Kit macros of this level
proc level_macros {} {
  global level
  if {$level eq "vault_lane"} {
    return {fakeregfile_64x64 fakeregfile_128x64}
  }
  return {fakeram7_64x256}
}

# Liberty of the standard cells and macros for one corner
proc kit_liberty {corner} {
  global platform_dir level build_dir
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release
    }
  }
  foreach macro [level_macros] {
    lappend libs $platform_dir/lib/NLDM/$macro.lib
  }
  if {$level eq "elver_dre"} {
    lappend libs [file join [file dirname $build_dir] vault_lane vault_lane_$corner.lib]
  }
  return $libs
}

# Abstract of a kit macro
# The 128 x 64 register file comes from a run-time copy with its supply bars trimmed, which
# flow/scripts/macro_lef.py writes, because the router reaches no pin of the kit's abstract
# turned by 90 degrees.
proc macro_lef {macro} {
  global platform_dir repo_dir
  if {$macro eq "fakeregfile_128x64"} {
    return [file join $repo_dir build kit $macro.lef]
  }
  return $platform_dir/lef/$macro.lef
}

# Physical views, technology first
proc kit_lefs {} {
  global platform_dir level build_dir
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {L R SL} {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro [level_macros] {
    lappend lefs [macro_lef $macro]
  }
  if {$level eq "elver_dre"} {
    lappend lefs [file join [file dirname $build_dir] vault_lane vault_lane.lef]
  }
  return $lefs
}

# Read the physical views
proc read_kit_lefs {} {
  foreach lef [kit_lefs] {
    read_lef $lef
  }
}

# Read the timing views of one corner
proc read_kit_liberty {corner} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [kit_liberty $corner] {
    read_liberty $lib
  }
}

# Read the timing views of several corners, one scene each
proc read_kit_corners {corners} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_liberty $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read an SDC and stop on any warning, so that a name that matches nothing fails the stage
proc read_sdc_strict {file} {
  tee -variable sdc_log [list read_sdc $file]
  set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $sdc_log]
  if {[llength $warnings] > 0} {
    foreach warning $warnings {
      puts "SDC: $warning"
    }
    error "[llength $warnings] SDC warnings in $file"
  }
}

# Clock gates held open in shift, and the check that every register has a clock
source [file join [file dirname [info script]] clocked.tcl]

# Hold exceptions of the flow's own repair
# The top once left its vault inputs out of hold repair: their budget counts from the vault clock
# at the die edge, and the lane's views of run r15 asked about 100 ps of hold at SS at every vault
# input, so repair would have strung thousands of buffers in the edge strip. The lane now pads
# its vault inputs for a budget that counts from its vclk pin (run r26), and its views of run r28
# ask at most -51.9 ps of hold at SS and -5.6 ps at FF at any of its 137 vault inputs, so the top
# repairs them like any other input. No level leaves a path out of repair now.
proc flow_hold_exceptions {} {
}

# Repair hold with 10 ps in hand, at the lane in two passes
# The scan chains' links lack about 10 ps each, and their nets are held back from the first pass
# so that the second gives each link an HB1xp67 (0.058 um2 against BUFx2's 0.073), which the *xp*
# pattern bars from every other step. The long pads on the vault inputs stay on BUFx2: padded
# with HB1xp67 in one pass, they left vclk setup at SS at -10.1 ps after the tree, against +34.1.
# The top keeps one pass on BUFx2 until a run of its own has tried this.
proc repair_hold {} {
  global level
  flow_hold_exceptions
  if {$level ne "vault_lane"} {
    repair_timing -hold -hold_margin 10 -verbose
    return
  }
  set scan_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"]
  set chain_nets [get_nets -of_objects $scan_inputs]
  set_dont_touch $chain_nets
  repair_timing -hold -hold_margin 10 -verbose
  unset_dont_touch $chain_nets
  set hold_cell [get_lib_cells */HB1xp67_ASAP7_75t_*]
  unset_dont_use $hold_cell
  repair_timing -hold -hold_margin 10 -verbose
  set_dont_use $hold_cell
}

# Write a stage database and report where it went
proc write_stage {name} {
  global build_dir
  set path [file join $build_dir $name.odb]
  write_db $path
  puts "Wrote $path"
}

# Connect the supply pins of new cells, and stop on any left floating
proc connect_supplies {} {
  global_connect
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating > 0} {
    error "$floating supply pins are unconnected"
  }
}

# Write the worst and total slack of each path group to a report and the log
# side is max for setup and min for hold, and scene names one corner of a session that has several.
proc write_slack_summary {path side {scene ""}} {
  set scene_args [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  tee -quiet -variable paths [list report_checks -path_delay $side -format end -group_path_count 100000 \
    -endpoint_path_count 1 -no_line_splits {*}$scene_args]
  set groups {}
  foreach line [split $paths "\n"] {
    if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> group]} {
      dict set groups $group {worst "" total 0.0 failing 0}
    } elseif {[regexp {^\S+ \(\S+\)\s.*\s([-0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      set worst [dict get $groups $group worst]
      if {$worst eq "" || $slack < $worst} {
        dict set groups $group worst $slack
      }
      if {$slack < 0} {
        dict set groups $group total [expr {[dict get $groups $group total] + $slack}]
        dict set groups $group failing [expr {[dict get $groups $group failing] + 1}]
      }
    }
  }
  set summary [open $path w]
  puts $summary [format "%-28s %10s %12s %10s" group "WNS (ps)" "TNS (ps)" failing]
  dict for {group figures} $groups {
    puts $summary [format "%-28s %10.1f %12.1f %10d" $group [dict get $figures worst] \
      [dict get $figures total] [dict get $figures failing]]
  }
  close $summary
  set summary [open $path]
  puts "[file tail $path]:\n[read $summary]"
  close $summary
}
