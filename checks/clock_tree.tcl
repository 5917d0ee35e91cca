set root [file dirname [file dirname [file normalize [info script]]]]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set limit_ps [expr {[info exists ::env(CHECK_SKEW_LIMIT_PS)] ? $::env(CHECK_SKEW_LIMIT_PS) : 30.0}]
set clocks {core_clk axi_clk}
set port_patterns {tone_* fb_* chain_* s_axi_*}
set problems {}

proc verdict_fail {message} {
  puts "FAIL clock_tree $::corner: $message"
  exit 1
}

# LIBRARIES FOR ONE CORNER
# One corner per session, because a session with several corners mixes their clock latencies.
set libraries_key "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($libraries_key)] || $::env($libraries_key) eq ""} {
  verdict_fail "no $libraries_key in the environment; run through the flow's make"
}
define_corners $corner
foreach library $::env($libraries_key) {
  read_liberty -corner $corner $library
}

# DESIGN
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  verdict_fail "no database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "given (CHECK_DB)"}]"
}
if {[file extension $::env(CHECK_DB)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(CHECK_DB)
  link_design txbf
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]

set ::clock_tree_built 1
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(TXBF_SDC_FUNC)}]
read_sdc $sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted"
} elseif {[llength [$block getRows]]} {
  # Clock wires are estimated as the flow's tree step does, on M5.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on M5"
} else {
  set parasitics "none"
}
puts "clock_tree $corner: $::env(CHECK_DB), $sdc, parasitics $parasitics"

# TREE PRESENT
# A built tree leaves no register clock pin on the port's own net and puts buffers below it.
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "no $clock port net"
    continue
  }
  set on_port 0
  set buffers 0
  set pending [list [$bterm getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        incr buffers
        set next [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
      } else {
        if {[$net getName] eq [[$bterm getNet] getName] && [regexp {^(DFF|SDF)} $master]} {
          incr on_port
        }
        continue
      }
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
  puts "clock_tree $corner: $clock tree has $buffers buffers and inverters, $on_port registers on the port net"
  if {$buffers == 0 || $on_port > 0} {
    lappend problems "$clock has no clock tree ($buffers buffers, $on_port registers on the port net)"
  }
}

# REGISTER ARRIVALS
# Each register's arrival is taken midway between its early and late rising-edge arrival.
proc arrival_ps {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || ![string is double $early] || ![string is double $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set arrivals {}
set means {}
foreach clock $clocks {
  set values {}
  set missing 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set arrival [arrival_ps $pin]
    if {$arrival eq ""} {
      incr missing
      continue
    }
    dict set arrivals $clock [get_full_name $pin] $arrival
    lappend values $arrival
  }
  if {![llength $values] || $missing} {
    lappend problems "$clock: [llength $values] register arrivals, $missing without one"
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  puts [format "clock_tree %s: %s %d registers, insertion delay mean %.1f ps (%.1f to %.1f), skew %.1f ps" \
    $corner $clock [llength $values] $mean $low $high [expr {$high - $low}]]
}

# SKEW BETWEEN THE TREES
set between ""
if {[dict exists $means core_clk] && [dict exists $means axi_clk]} {
  set between [expr {[dict get $means axi_clk] - [dict get $means core_clk]}]
  puts [format "clock_tree %s: axi_clk mean arrival minus core_clk mean arrival %.1f ps (limit %.0f ps)" $corner $between $limit_ps]
  if {abs($between) > $limit_ps} {
    lappend problems [format "the trees are %.1f ps apart, over %.0f ps" $between $limit_ps]
  }
} else {
  lappend problems "the skew between the trees cannot be computed"
}

# PORT REGISTERS
# Only reported here. Their distance from the mean is judged at sign-off.
set inputs {}
set outputs {}
foreach pattern $port_patterns {
  set inputs [concat $inputs [get_ports -quiet -filter "direction == input" $pattern]]
  set outputs [concat $outputs [get_ports -quiet -filter "direction == output" $pattern]]
}
set port_registers {}
if {[llength $inputs]} {
  foreach inst [get_fanout -from $inputs -endpoints_only -only_cells] {
    dict set port_registers [get_full_name $inst] 1
  }
}
if {[llength $outputs]} {
  foreach inst [get_fanin -to $outputs -startpoints_only -only_cells] {
    dict set port_registers [get_full_name $inst] 1
  }
}
foreach clock $clocks {
  if {![dict exists $means $clock]} {
    continue
  }
  set offsets {}
  dict for {pin arrival} [dict get $arrivals $clock] {
    if {[dict exists $port_registers [file dirname $pin]]} {
      lappend offsets [expr {$arrival - [dict get $means $clock]}]
    }
  }
  if {[llength $offsets]} {
    puts [format "clock_tree %s: %s %d port registers from %+.1f to %+.1f ps of the mean arrival" \
      $corner $clock [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  } else {
    puts "clock_tree $corner: $clock has no port registers"
  }
}

# VERDICT
if {[llength $problems]} {
  verdict_fail [join $problems "; "]
}
puts [format "PASS clock_tree %s: trees %.1f ps apart (limit %.0f ps)" $corner $between $limit_ps]
