# Registers at a partition's core edge

# Scan flops reached from a net through logic, forward to data inputs or backward to outputs
proc edge_registers {net depth forward} {
  set found {}
  if {$depth == 0 || $net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {$forward != [$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
      lappend found $inst
    } elseif {![$master isBlock]} {
      foreach next [$inst getITerms] {
        if {[$next isInputSignal] != $forward && [$next getSigType] eq "SIGNAL"} {
          lappend found {*}[edge_registers [$next getNet] [expr {$depth - 1}] $forward]
        }
      }
    }
  }
  return $found
}

# Core-edge pins of a lane: the reset, the job handshake and the crossbar
proc is_core_edge_pin {name} {
  return [regexp {^(core_rst_n|job_|xb_)} $name]
}
