# FLOPS BY CLOCK DOMAIN
proc txbf_scan_domains {} {
  set domains {core_clk {} axi_clk {}}
  foreach inst [txbf_cells_of SDFH*] {
    set clock [txbf_clock_domain [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
      error "scan chains: [$inst getName] is clocked from '$clock'"
    }
    dict lappend domains $clock $inst
  }
  return $domains
}

# A chain must not end on a synchronizer's first stage, nor on a register that already drives a port.
proc txbf_chain_end_ok {inst} {
  if {[txbf_samples_port $inst {core_rst_n axi_rst_n}]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

# Serpentine order over bands of rows, west to east, then east to west. Each item is {inst x y}.
proc txbf_snake {items band_um} {
  set band [txbf_dbu $band_um]
  set keyed {}
  foreach item $items {
    lassign $item inst x y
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

proc txbf_located {insts} {
  set items {}
  foreach inst $insts {
    lappend items [list $inst {*}[$inst getLocation]]
  }
  return $items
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

# PORT BUFFERS
# Each scan port gets a buffer beside its pin, so that neither a chain's first register nor its last one sees
# the port's wire and the SoC's load. The chains are joined to the buffers, which stay when they are stitched again.
proc txbf_place_beside {inst bterm} {
  set block [ord::get_db_block]
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc txbf_scan_port_buffers {count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  for {set index 0} {$index < $count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
      error "scan chains: no port scan_in\[$index\]"
    }
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $bterm connect $port_net
    }
    set buffer [odb::dbInst_create $block $master scan_in_${index}_buffer]
    set net [odb::dbNet_create $block scan_in_${index}_buffered]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    foreach iterm [$port_net getITerms] {
      if {[$iterm getInst] ne $buffer && [$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    txbf_place_beside $buffer $bterm

    # The RTL ties scan_out low: the port leaves its tie net, and the tie cell goes once nothing else uses it.
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        set driver [txbf_driver $old]
        if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $old
      }
    }
    set name "scan_out\[$index\]"
    if {[$block findNet $name] ne "NULL"} {
      set name scan_out_${index}_port
    }
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
    set buffer [odb::dbInst_create $block $master scan_out_${index}_buffer]
    [$buffer findITerm Y] connect $net
    txbf_place_beside $buffer $bterm
  }
}

# STITCHING
# Each chain runs from the buffer of scan_in[N] to the buffer of scan_out[N]. Scan inputs already joined to a
# chain are cut first, and buffers that fed only them are removed, so that the chains can be stitched again.
proc txbf_drop_unloaded {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    if {[llength [$net getBTerms]]} {
      return
    }
    set driver [txbf_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_*_buffer [$inst getName]]} {
      if {[string match *_scan [$net getName]]} {
        $driver disconnect
        odb::dbNet_destroy $net
      }
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc txbf_stitch {chains} {
  set block [ord::get_db_block]
  set cut {}
  foreach inst [txbf_cells_of SDFH*] {
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $iterm disconnect
      lappend cut [$net getName]
    }
  }
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set buffer [$block findInst scan_out_${index}_buffer]
    if {$buffer eq "NULL"} {
      error "scan chains: no buffer at scan_out\[$index\]"
    }
    set iterm [$buffer findITerm A]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $iterm disconnect
      lappend cut [$net getName]
    }
  }
  foreach name [lsort -unique $cut] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      txbf_drop_unloaded $net
    }
  }

  set index 0
  foreach chain $chains {
    if {![llength $chain]} {
      error "scan chains: chain $index is empty"
    }
    set end [llength $chain]
    while {$end > 0 && ![txbf_chain_end_ok [lindex $chain [expr {$end - 1}]]]} {
      incr end -1
    }
    if {$end == 0} {
      error "scan chains: chain $index has no register that may end it"
    }
    set chain [concat [lreplace $chain [expr {$end - 1}] [expr {$end - 1}]] [list [lindex $chain [expr {$end - 1}]]]]

    set net [[[$block findInst scan_in_${index}_buffer] findITerm Y] getNet]
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }
    [[$block findInst scan_out_${index}_buffer] findITerm A] connect $net
    puts "scan chains: chain $index has [llength $chain] flops"
    incr index
  }
}

# Chains in clock leaf order: the leaves in serpentine order of their registers' centroids, and the registers
# of each leaf in serpentine order. Links between registers of one leaf see no clock skew.
proc txbf_leaf_order {flops} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set items {}
  dict for {name members} $leaves {
    set sx 0
    set sy 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sx $x
      incr sy $y
    }
    lappend items [list $name [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
  }
  set order {}
  foreach name [txbf_snake $items 21.6] {
    lappend order {*}[txbf_snake [txbf_located [dict get $leaves $name]] 4.32]
  }
  return $order
}
