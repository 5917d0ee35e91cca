# The three corners are read together, so that each port budget counts from the register nearest the mean clock
# arrival at every corner.
define_corners ss tt ff
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner ss $library
}
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner tt $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $library
}
read_db $::env(VIEW_DB)
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(VIEW_PARASITICS)/[string toupper $corner].spef
}

# SIGN-OFF CONSTRAINTS
set mode $::env(VIEW_MODE)
unset -nocomplain ::env(TXBF_SCAN_FREE) ::env(TXBF_VIEWS)
set ::clock_tree_built 1
read_sdc $::env(TXBF_SDC_[string toupper $mode])

set slack [open $::env(VIEW_WORK)/slack_$mode.tsv w]
foreach corner {ss tt ff} {
  foreach side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    puts $slack "$corner\t$side\t[format %.3f $worst]"
  }
}
close $slack

# PATHS BETWEEN THE CLOCKS
# The SoC's skew between the two clock pins comes straight out of the slack of these paths.
if {$mode eq "func"} {
  set crossing [open $::env(VIEW_DIR)/txbf_clock_crossing.tsv w]
  puts $crossing "corner\tcheck\tfrom\tto\tslack_ps"
  foreach corner {ss tt ff} {
    foreach side {max min} {
      foreach {from to} {core_clk axi_clk axi_clk core_clk} {
        set worst ""
        foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -scenes $corner] {
          set slack [sta::time_sta_ui [$end slack]]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        puts $crossing [join [list $corner [expr {$side eq "max" ? "setup" : "hold"}] $from $to [format %.1f $worst]] \t]
      }
    }
  }
  close $crossing
}

# RESOLVED CONSTRAINTS
set written $::env(VIEW_WORK)/written_$mode.sdc
write_sdc -no_timestamp -digits 3 $written
set file [open $written]
set text [read $file]
close $file

# Each corner's copy of the macro library repeats the macro's derates, so the repeats are dropped.
set lines {}
foreach line [split $text \n] {
  if {![string match set_timing_derate* $line] || $line ni $lines} {
    lappend lines $line
  }
}
set text [join $lines \n]

# In the SoC axi_clk is the core_clk source divided by two, so the functional view says so. In shift mode the
# tester drives both clock ports at 100 MHz in phase, and the two clocks stay independent.
if {$mode eq "func"} {
  set count [regsub -line {^create_clock -name axi_clk .*$} $text \
    {create_generated_clock -name axi_clk -source [get_ports {core_clk}] -divide_by 2 [get_ports {axi_clk}]} text]
  if {$count != 1} {
    error "views: no axi_clk clock in $written"
  }
}

set file [open $::env(VIEW_DIR)/txbf_$mode.sdc w]
puts -nonewline $file $text
close $file
