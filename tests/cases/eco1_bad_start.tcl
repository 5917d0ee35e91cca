# Written for make eco1-layout-bad: the release database with pin B of u_regs/_4468_, a pin of the decoded count on
# its inverted pulse, moved to the net at u_regs/_4473_/C, the inverted pulse of the dropped count.
read_db $::env(TXBF_START)
set block [ord::get_db_block]
set pin [[$block findInst u_regs/_4468_] findITerm B]
set net [[[$block findInst u_regs/_4473_] findITerm C] getNet]
if {$pin eq "NULL" || $net eq "NULL" || [$pin getNet] eq $net} {
  error "eco1_bad_start: the planned pins are not in $::env(TXBF_START)"
}
$pin disconnect
$pin connect $net
write_db $::env(TXBF_OUT)
