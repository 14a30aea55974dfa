# Clock checks shared by the flow stages and the project's STA sessions, in openroad or sta

# Hold every clock gate's SE pin at 0, before the shift constraints are read
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so with scan_en held the gated
# registers would get no clock and no check. With SE at 0 the edge passes, the port's constant then
# contradicts the pins' (STA-1521), and the scan flops still take scan_en at 1.
proc hold_gates_open {} {
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  suppress_message STA 1521
}

# Stop the session when any register gets no active clock edge, so that a clock stopped by a
# constant cannot leave registers untimed without a word
# The clocks property and sta::is_clock follow the clock network and ignore constants, and an ICG
# whose SE is held at 1 still passes the clock's falling edge, so the check asks instead whether the
# register launches anything: an output with no arrival at all means that no active edge reaches it.
proc has_arrival {pin} {
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      set found [$paths has_next]
      $paths finish
      if {$found} {
        return 1
      }
    }
  }
  return 0
}

proc require_clocked_registers {what} {
  sta::find_timing
  set launching {}
  set registers {}
  foreach pin [all_registers -output_pins] {
    set register [get_full_name [get_cells -of_objects $pin]]
    dict set registers $register 1
    if {![dict exists $launching $register] && [has_arrival $pin]} {
      dict set launching $register 1
    }
  }
  if {[dict size $registers] == 0} {
    error "$what: no register found"
  }
  set silent [lmap register [dict keys $registers] {
    expr {[dict exists $launching $register] ? [continue] : $register}
  }]
  if {[llength $silent] > 0} {
    foreach register [lrange $silent 0 9] {
      puts "Register without an active clock edge: $register"
    }
    error "$what: [llength $silent] of [dict size $registers] registers get no active clock edge"
  }
  puts "$what: all [dict size $registers] registers get an active clock edge"
}
