# Lane clock slew after the change after routing
#
# The change after routing (flow/vault_lane/eco.tcl) routes the whole lane again, and its new wires
# took the clock slew at TT on one leaf net from 55.6 ps (run r28) to 62.4 ps, over the limit of
# 60 ps, at 3 of its 16 sinks (sign-off of run r29's lane): clkbuf_leaf_120_clk_core, a BUFx12 in
# LVT, drives 13 flops and both clock pins of a register file, about 57 fF. This stage swaps the
# driver of each clock net whose sinks' slew at TT comes within a margin of the limit to the SLVT
# cell of the same size, whose layout is the same, so no wire moves, and stops if any sink stays
# over the limit. It runs in two sessions:
#
#   CLOCK_SLEW_PASS=measure  extracts 6_eco.odb, picks the drivers, checks the slew with them
#                            swapped and writes them to reports/6_clock_slew.txt;
#   CLOCK_SLEW_PASS=apply    reads 6_eco.odb again, swaps those drivers and writes
#                            6_clock_slew.odb, the final stage's input.
#
# Extraction drops the detailed router's patches from the database in memory (the final stage
# writes its database before it extracts for that reason): written from the measuring session,
# the database lost 8 wires on M2, which sign-off's LVS found missing from the GDS (run r29).

source [file join [file dirname [info script]] .. scripts kit.tcl]

set pass $::env(CLOCK_SLEW_PASS)
if {$pass ni {measure apply}} {
  error "CLOCK_SLEW_PASS must be measure or apply, not $pass"
}
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set swap_path [file join $report_dir 6_clock_slew.txt]
read_db [file join $build_dir 6_eco.odb]

# Second session: swap the drivers that the first picked, on the database as routed
if {$pass eq "apply"} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set file [open $swap_path]
  set swapped 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^swap (\S+) (\S+) (\S+)$} $line -> name old_master new_master]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old_master} {
        error "no $name of $old_master to swap"
      }
      $inst swapMaster [$db findMaster $new_master]
      incr swapped
    } elseif {![regexp {^(#|Drivers swapped: |$)} $line]} {
      error "unparsed line in $swap_path: $line"
    }
  }
  close $file
  puts "Clock slew: $swapped drivers swapped"
  write_stage 6_clock_slew
  exit
}

read_kit_corners {SS TT FF}
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Sign-off's clock slew limit at the typical corner, and the margin kept under it, in ps
set limit 60.0
set margin 5.0

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $build_dir 6_clock_slew.spef]
write_spef $spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $spef
}

# Worst TT slew of a pin, rise or fall, in ps
proc tt_slew {pin} {
  tee -quiet -variable ::slew_report [list report_slews -scenes TT $pin]
  set text [string trim $::slew_report]
  if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)$} $text -> rise_min rise_max fall_min fall_max]} {
    error "unparsed slew report: $text"
  }
  return [expr {max($rise_max, $fall_max)}]
}

# Worst TT slew over the clock pins of registers and clock gates on each clock net that a buffer
# drives, the pins that sign-off counts (9,096 on the lane); the tree's own buffers and the register
# files' clock pins are left out
proc net_slews {} {
  global block
  set slews {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] ne "INPUT" || [string match BUF* [$master getName]] || [$master isBlock]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [tt_slew $pin])}]
    }
    dict set slews [$net getName] $worst
  }
  return $slews
}

set log [open [file join $report_dir 6_clock_slew.txt] w]
set swapped 0
dict for {name slew} [net_slews] {
  if {$slew <= $limit - $margin} {
    continue
  }
  set inst [[[$block findNet $name] getFirstOutput] getInst]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem flavour]} {
    error "clock net $name at $slew ps at TT: its driver $master_name has no faster flavour"
  }
  set new_master [$db findMaster ${stem}SL]
  if {$new_master eq "NULL"} {
    error "no ${stem}SL for the driver of $name"
  }
  $inst swapMaster $new_master
  incr swapped
  puts $log [format "# %s: %.1f ps at TT" $name $slew]
  puts $log "swap [$inst getName] $master_name ${stem}SL"
}
set worst_name ""
set worst 0.0
dict for {name slew} [net_slews] {
  if {$slew > $worst} {
    set worst $slew
    set worst_name $name
  }
}
puts $log [format "Drivers swapped: %d; worst clock slew at TT after: %.1f ps on %s (limit %.1f)" \
  $swapped $worst $worst_name $limit]
close $log
puts [format "Clock slew: %d drivers swapped, worst %.1f ps at TT on %s" $swapped $worst $worst_name]
if {$worst > $limit} {
  error "clock slew at TT still $worst ps on $worst_name"
}
