# one corner and one mode a session, as sign-off times them
set corner $::env(CHECK_CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/setup.tcl
read_db $build/$::env(CHECK_DB)
design_settings

set mode $::env(CHECK_MODE)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
# parasitics first: the SDC's port budgets take the register at the mean clock arrival on read
read_spef $build/$::env(CHECK_SPEF)
read_sdc $sdc_file

set file [open $build/reports/$::env(CHECK_OUT) w]
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no timed path for $side at $corner in $mode"
  }
  puts $file [format "%-5s %-3s %s WNS %.1f ps" $mode $corner [expr {$side eq "max" ? "setup" : "hold "}] \
    [get_property [lindex $paths 0] slack]]
}
puts $file [format "%-5s %-3s setup TNS %.1f ps, endpoints failing setup %d, hold %d" $mode $corner \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max] \
  [sta::endpoint_violation_count min]]
# no fanout count: sta::max_fanout_violation_count stops this build with signal 11
puts $file [format "%-5s %-3s pins over their slew limit %d, capacitance %d" $mode $corner \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $file
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/[file rootname $::env(CHECK_OUT)]_setup.txt
report_checks -path_delay min -group_path_count 10 -format end > $build/reports/[file rootname $::env(CHECK_OUT)]_hold.txt
report_check_types -max_slew -violators > $build/reports/[file rootname $::env(CHECK_OUT)]_slew.txt
