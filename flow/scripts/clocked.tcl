# Clock checks shared by the flow stages and the project's STA sessions, in openroad or sta

# Hold every clock gate's SE pin at 0, before the shift constraints are read
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so with scan_en held the gated
# registers would get no clock and no check. With SE at 0 the edge passes, the port's constant then
# contradicts the pins' (STA-1521), and the scan flops still take scan_en at 1.
proc hold_gates_open {} {
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  suppress_message STA 1521
}

# Stop the session when any register clock pin has no clock arriving, so that a clock stopped by a
# constant cannot leave registers untimed without a word
proc require_clocked_registers {what} {
  set pins [all_registers -clock_pins]
  set unclocked {}
  foreach pin $pins {
    if {![sta::is_clock $pin]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $pins] == 0} {
    error "$what: no register clock pin found"
  }
  if {[llength $unclocked] > 0} {
    foreach name [lrange $unclocked 0 9] {
      puts "Unclocked register clock pin: $name"
    }
    error "$what: [llength $unclocked] of [llength $pins] register clock pins have no clock"
  }
  puts "$what: all [llength $pins] register clock pins have a clock"
}
