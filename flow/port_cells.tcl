source $::env(TXBF_ROOT)/flow/setup.tcl
source $::env(TXBF_ROOT)/flow/scan_chains.tcl

# PORT BUFFERS AT THEIR PINS
# buffer_ports runs before global placement, which then pulls each port buffer next to the logic behind it. In r14
# that left unbuffered wires of up to 80 um between the last cell and the pin (chain_data), which the block's timing
# models do not carry. Each buffer that stands alone on a port net goes beside its pin, so the long wire moves inside
# the block, where it is timed and repaired. The port registers stay where placement put them: the chain_data
# registers sit by the rotators, whose paths into them are the critical side (the port side has over 250 ps to spare).
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getIoType] ni {INPUT OUTPUT}} {
    continue
  }
  set cells [$net getITerms]
  if {[llength $cells] != 1} {
    continue
  }
  set buffer [[lindex $cells 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  txbf_place_beside $buffer $bterm
  incr moved
}
puts "ports: $moved port buffers placed beside their pins"
