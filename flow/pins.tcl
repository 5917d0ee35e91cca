source $::env(TXBF_ROOT)/flow/setup.tcl

# PIN SIDES
# Streams enter from the west, chain samples leave to the east, and control, clocks, resets and test come from the north.
proc txbf_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return $names
}

set_io_pin_constraint -region left:* -pin_names [txbf_ports {tone_* fb_*}]
set_io_pin_constraint -region right:* -pin_names [txbf_ports {chain_*}]
set_io_pin_constraint -region top:* -pin_names [txbf_ports {s_axi_* core_clk axi_clk core_rst_n axi_rst_n scan_*}]
