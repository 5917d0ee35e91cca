source $::env(TXBF_ROOT)/flow/setup.tcl

# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold, which has the same D to QN function with
# scan_en low. The flow's own scan_replace fails on this kit, so the swap is done on the database.
# SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [txbf_cells_of DFFHQN*] {
  set name [$inst getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size flavor]} {
    error "unexpected flop [[$inst getMaster] getName] at $name"
  }
  set master [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_$flavor]
  if {$master eq "NULL"} {
    error "no SDFH${size}_ASAP7_75t_$flavor for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops replaced by SDFH"
set left [llength [txbf_cells_of DFF*]]
if {$left} {
  error "scan swap: $left flops without a scan twin remain"
}
