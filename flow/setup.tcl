# MACROS
proc txbf_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend found $inst
    }
  }
  return $found
}

proc txbf_macro {name} {
  foreach inst [txbf_macros] {
    if {[$inst getName] eq $name} {
      return $inst
    }
  }
  error "no fakeram_256x128 instance named $name"
}

# FLIP-FLOPS
proc txbf_cells_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc txbf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc txbf_port_of {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# Walks back from a clock pin through buffers, inverters and clock gates to the clock port.
proc txbf_clock_domain {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set port [txbf_port_of $net]
    if {$port ne ""} {
      return $port
    }
    set driver [txbf_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A reset synchronizer's first stage samples the reset port, possibly through buffers or inverters.
proc txbf_samples_port {inst ports} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    if {[txbf_port_of $net] in $ports} {
      return 1
    }
    set driver [txbf_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc txbf_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc txbf_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CHECK RESULTS
set ::txbf_failures 0

proc verdict {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::txbf_failures
  }
}

proc txbf_finish {title} {
  puts "[string toupper $title] [expr {$::txbf_failures ? "FAIL" : "PASS"}] ($::txbf_failures failed)"
  exit [expr {$::txbf_failures ? 1 : 0}]
}
