source $::env(TXBF_ROOT)/flow/setup.tcl

# FLOPS BY CLOCK DOMAIN
set block [ord::get_db_block]
set domains {core_clk {} axi_clk {}}
foreach inst [txbf_cells_of SDFH*] {
  set clock [txbf_clock_domain [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan stitch: [$inst getName] is clocked from '$clock'"
  }
  dict lappend domains $clock $inst
}

# A chain must not end on a synchronizer's first stage, nor on a register that already drives a port.
proc txbf_chain_end_ok {inst} {
  if {[txbf_samples_port $inst {core_rst_n axi_rst_n}]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

# Serpentine order over bands of 40 rows, west to east, then east to west.
proc txbf_snake {flops} {
  set band [txbf_dbu 10.8]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set result {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $item 2]
  }
  return $result
}

proc txbf_split {flops count} {
  set chains {}
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [lrange $flops $first $last]
  }
  return $chains
}

proc txbf_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties scan_out low. Cut the port from its tie net and drop the tie cell once nothing else uses it.
proc txbf_free_output {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return $bterm
  }
  $bterm disconnect
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    set driver [txbf_driver $net]
    if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }
  return $bterm
}

# CHAINS
set chains [concat [txbf_split [txbf_snake [dict get $domains core_clk]] 7] [list [txbf_snake [dict get $domains axi_clk]]]]
set index 0
foreach chain $chains {
  if {![llength $chain]} {
    error "scan stitch: chain $index is empty"
  }
  set end [llength $chain]
  while {$end > 0 && ![txbf_chain_end_ok [lindex $chain [expr {$end - 1}]]]} {
    incr end -1
  }
  if {$end == 0} {
    error "scan stitch: chain $index has no register that may end it"
  }
  set chain [concat [lreplace $chain [expr {$end - 1}] [expr {$end - 1}]] [list [lindex $chain [expr {$end - 1}]]]]

  set net [txbf_port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  [txbf_free_output "scan_out\[$index\]"] connect $net
  puts "scan stitch: chain $index has [llength $chain] flops"
  incr index
}

# Timing-driven placement added buffers with open supply pins.
global_connect
