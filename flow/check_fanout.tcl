source $::env(TXBF_ROOT)/flow/setup.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TXBF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# BUFFER TREES OF LARGE NETS
# A net of the netlist is followed from its driver through every buffer to the pins that are not buffers. Each one
# that reaches more than 1,000 pins is listed with the number of buffers in series to its nearest and farthest pin.
set limit_loads 1000
set limit_depth $::env(TXBF_FANOUT_DEPTH)

proc txbf_buffer_stage {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

set trees {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [txbf_driver $net]
  set source [expr {$driver eq "" ? [txbf_port_of $net] : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
  if {$source eq "" || ($driver ne "" && [txbf_buffer_stage [$driver getInst]])} {
    continue
  }
  set loads 0
  set shallow 1000
  set deep 0
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] current depth
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[txbf_buffer_stage $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$depth + 1}]]
        }
      } else {
        incr loads
        set shallow [expr {min($shallow, $depth)}]
        set deep [expr {max($deep, $depth)}]
      }
    }
  }
  if {$loads > $limit_loads} {
    lappend trees [list $source [$net getName] [$net getSigType] $loads $shallow $deep]
  }
}

foreach tree [lsort -integer -decreasing -index 3 $trees] {
  lassign $tree source name type loads shallow deep
  puts [format "fanout: %-28s %-6s %6d pins, %d to %d buffers in series" $source $type $loads $shallow $deep]
  if {$type ne "CLOCK"} {
    verdict fanout_depth [expr {$deep <= $limit_depth}] \
      "$source reaches $loads pins through up to $deep buffers in series (limit $limit_depth)"
  }
}
if {![llength $trees]} {
  verdict fanout_depth 0 "no net of over $limit_loads pins found in $::env(TXBF_DB)"
}

# SCAN ENABLE ARRIVAL
# With sign-off's SPEF, scan_en is timed from its input delay at SS without derates, and the spread of its
# arrivals at the scan enable pins is reported.
if {[info exists ::env(TXBF_SPEF)] && $::env(TXBF_SPEF) ne ""} {
  unset -nocomplain ::env(TXBF_SCAN_FREE)
  set ::clock_tree_built 1
  read_sdc $::env(TXBF_SDC_FUNC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  read_spef -corner slow $::env(TXBF_SPEF)
  unset_timing_derate
  report_checks -from [get_ports scan_en] -path_delay max -format end > /dev/null
  set arrivals {}
  foreach pin [get_pins -hierarchical */SE] {
    set arrival [get_property $pin arrival_max_rise]
    # A pin that no path reaches reads an infinite arrival.
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    verdict scan_enable_arrival 0 "no arrival at any SE pin"
  } else {
    set arrivals [lsort -real $arrivals]
    puts [format "fanout: scan_en reaches %d SE pins from %.1f to %.1f ps at SS, spread %.1f ps" [llength $arrivals] \
      [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}
txbf_finish "fanout check"
