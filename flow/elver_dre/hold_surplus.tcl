# Surplus hold buffers out, in the change after routing
#
# Sourced by eco.tcl in its repair session, after the hold repair, with SS and FF loaded. The
# balance and shift stages repair hold on placement estimates with 10 ps in hand; on the extracted
# route of run r35, 2,219 of the top's hold buffers had functional hold slack through them of at
# least their own delay plus 5 ps, while the top's hold buffers stood at 10.26% of its cell area
# against 10%.
# A buffer goes when the worst hold slack through its output, over both corners, is at least its
# own delay at SS plus hold_surplus_margin: at FF its delay is smaller and the slack no smaller, so
# both corners keep the margin.
#
# This session times the functional constraints only. Only buffers between two of the top's own
# registers are taken: their loads, through other hold buffers, are all register D or scan (SI)
# pins, and the first buffer of their chain is driven by neither a lane nor a port. In shift the
# scan clock comes down the same trunk and trees as clk_core, so such a path keeps its functional
# hold slack there, while a lane's shift view or a port's shift budget would not; a path between
# clock domains has no hold check in either mode and is left alone (most of the top's hold buffers,
# 13,655 of run r35's, stand on the scan links between its registers). At most one buffer of each
# chain of joined hold buffers goes in a round, and the timing is updated between rounds, so that
# two removals never count the same slack. Buffers come out by take_out_buffer (clock_trim.tcl).

set hold_surplus_margin 10.0
set hold_surplus_rounds 4

proc is_hold_buffer {inst} {
  return [regexp {^(hold|eco_hold_)[0-9]+$} [lindex [split [$inst getName] /] end]]
}

# Hold buffers whose loads through hold buffers are all register D or SI pins, and whose chain
# is driven by neither a lane nor a port
proc hold_surplus_candidates {} {
  global block
  set parent {}
  set eligible {}
  foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
      continue
    }
    set ok 1
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
      set ok 0
    } else {
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_hold_buffer $load]} {
          continue
        }
        if {![regexp {^(SDF|DFF)} [[$load getMaster] getName]] || [[$iterm getMTerm] getName] ni {D SI}} {
          set ok 0
        }
      }
    }
    if {$ok} {
      set head [$block findInst [hold_surplus_head $inst]]
      set input [[$head findITerm A] getNet]
      set driver [$input getFirstOutput]
      if {[llength [$input getBTerms]] > 0 || $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        set ok 0
      }
    }
    dict set eligible [$inst getName] $ok
  }
  # A buffer is taken only if every hold buffer after it is also eligible
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name ok} $eligible {
      if {!$ok} {
        continue
      }
      set output [[[$block findInst $name] findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [is_hold_buffer [$iterm getInst]]
            && ![dict get $eligible [[$iterm getInst] getName]]} {
          dict set eligible $name 0
          set changed 1
          break
        }
      }
    }
  }
  return $eligible
}

# Group of a hold buffer: the first buffer of its chain, found through its drivers
proc hold_surplus_head {inst} {
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_hold_buffer [$driver getInst]]} {
      return [$inst getName]
    }
    set inst [$driver getInst]
  }
}

set hold_surplus_total 0
set hold_surplus_area 0.0
set eligible [hold_surplus_candidates]
set eligible_count 0
dict for {name ok} $eligible {
  incr eligible_count $ok
}
puts "Surplus hold buffers: [dict size $eligible] hold buffers, $eligible_count between the top's own registers"
for {set round 1} {$round <= $hold_surplus_rounds} {incr round} {
  sta::worst_slack_cmd min
  set taken {}
  set chosen {}
  dict for {name ok} $eligible {
    if {!$ok} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins $name/Y] slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
      continue
    }
    # The buffer's delay at SS, the slower corner, by either edge
    set delay 0.0
    foreach edge {rise fall} {
      set d [expr {[get_property [get_pins $name/Y] arrival_max_$edge] - [get_property [get_pins $name/A] arrival_max_$edge]}]
      set delay [expr {max($delay, $d)}]
    }
    if {$slack - $delay < $hold_surplus_margin} {
      continue
    }
    set head [hold_surplus_head $inst]
    if {[dict exists $taken $head]} {
      continue
    }
    dict set taken $head 1
    lappend chosen $inst
  }
  foreach inst $chosen {
    set master [$inst getMaster]
    set hold_surplus_area [expr {$hold_surplus_area + [$master getWidth] * [$master getHeight] / 1e6}]
    dict unset eligible [$inst getName]
    take_out_buffer $inst hold_surplus_net SIGNAL
  }
  incr hold_surplus_total [llength $chosen]
  puts "Surplus hold buffers, round $round: [llength $chosen] taken out"
  if {[llength $chosen] == 0} {
    break
  }
}
puts [format "Surplus hold buffers: %d taken out (%.1f um2)" $hold_surplus_total $hold_surplus_area]
set surplus_file [open [file join $report_dir 6_eco_hold_surplus.txt] w]
puts $surplus_file [format "surplus hold buffers taken out %d area %.1f um2 margin %.1f ps" \
  $hold_surplus_total $hold_surplus_area $hold_surplus_margin]
close $surplus_file
