# One corner per session, because with several corners loaded a view takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
switch $corner {
  ss {set libraries $::env(SLOW_LIB_FILES)}
  tt {set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]}
  ff {set libraries $::env(FAST_LIB_FILES)}
  default {error "unknown corner $corner"}
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# FUNCTIONAL CONSTRAINTS
# The driver is left out, because write_timing_model would count the clock port's driver into every arc.
set ::env(TXBF_VIEWS) 1
unset -nocomplain ::env(TXBF_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(TXBF_SDC_FUNC)
set_propagated_clock [all_clocks]
# The SoC drives scan_en from its test controller, so the model gives it setup and hold like any other input.
unset_case_analysis [get_ports scan_en]

# TIMING MODEL
# The timer keeps each net's reduced model from the parasitics, which a later set_load does not reach.
# write_timing_model sets the port loads aside, so the parasitics are read with the loads already cleared.
set_load 0 [all_outputs]
read_spef $::env(VIEW_SPEF)
set model $::env(VIEW_WORK)/txbf_${corner}_model.lib
write_timing_model -library_name txbf_$corner $model

# FLAT TIMING OF THE PORT PATHS
# The same paths at the specification's port load of 10 fF. A few are also reported with the derates, which the
# model leaves out.
set_load 10 [all_outputs]
read_spef $::env(VIEW_SPEF)

set report $::env(VIEW_WORK)/flat_${corner}_with.json
file delete $report
foreach port {tone_data[0] tone_valid fb_data[0] chain_ready s_axi_wdata[0] scan_en scan_in[7]} {
  report_checks -from [get_ports $port] -path_delay max -format json >> $report
  report_checks -from [get_ports $port] -path_delay min -format json >> $report
}
foreach port {tone_ready fb_ready chain_data[0] chain_valid s_axi_rdata[0] scan_out[7]} {
  report_checks -to [get_ports $port] -path_delay max -format json >> $report
  report_checks -to [get_ports $port] -path_delay min -format json >> $report
}

unset_timing_derate
set report $::env(VIEW_WORK)/flat_${corner}_without.json
file delete $report
foreach port [all_inputs -no_clocks] {
  report_checks -from $port -path_delay max -format json >> $report
  report_checks -from $port -path_delay min -format json >> $report
}
foreach port [all_outputs] {
  report_checks -to $port -path_delay max -format json >> $report
  report_checks -to $port -path_delay min -format json >> $report
}

# CLOCK TO OUTPUT AT THE LOADS OF THE TABLES
# write_timing_model adds only the port buffer's own delay for load beyond its own, which leaves out the wire
# from the buffer to the pin and the slew at the pin. Every output is therefore timed flat at each load of the
# tables, without derates, and the tables are written again from those figures. The latest arrival goes into
# txbf_CORNER.lib for setup at the SoC and the earliest into txbf_CORNER_early.lib for hold, because the timer
# carries early and late arrivals apart even without derates.
set file [open $model]
set text [read $file]
close $file
set loads {}
foreach {index values} [regexp -all -inline {index_1\("([^"]+)"\)} $text] {
  lappend loads {*}[split [string map {" " ""} $values] ,]
}
set loads [lsort -real -unique $loads]

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
foreach {delay library} [list max txbf_$corner min txbf_${corner}_early] {
  set folder $::env(VIEW_WORK)/clock_output_$library
  file delete -force $folder
  file mkdir $folder
  foreach load $loads {
    set_load $load [all_outputs]
    read_spef $::env(VIEW_SPEF)
    foreach transition {rise fall} {
      set report $folder/${transition}_$load.json
      foreach port [all_outputs] {
        foreach clock [all_clocks] {
          report_checks -rise_from $clock -${transition}_to $port -path_delay $delay -format json >> $report
        }
      }
    }
  }
  exec $python $::env(TXBF_ROOT)/flow/views_clock_output.py --model $model --reports $folder --library $library \
    --out $::env(VIEW_DIR)/$library.lib >@ stdout 2>@ stderr
}

# READ BACK
# The library that write_timing_model made is still loaded under the same name.
suppress_message STA 1140
read_liberty $::env(VIEW_DIR)/txbf_$corner.lib
read_liberty $::env(VIEW_DIR)/txbf_${corner}_early.lib
