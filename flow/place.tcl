source $::env(FLOW_DIR)/setup.tcl
read_db $build/3_place.odb
design_settings
read_sdc $sdc_file
# the flow leaves scan_en free, so that its net is buffered and shift paths are repaired
unset_case_analysis [get_ports scan_en]
unset_dont_touch [get_nets scan_en]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# A buffer at every port that switches. buffer_ports leaves out the inputs held by case
# analysis, so test_mode gets its buffer by insert_buffer.
buffer_ports -inputs -outputs
insert_buffer -net test_mode -buffer_cell BUFx4_ASAP7_75t_R -buffer_name test_mode_buffer -net_name test_mode_buffered

# slew, capacitance and fanout, then legal placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build/3_detail.odb

# the reports hold scan_en low, as sign-off does in func
set_case_analysis 0 [get_ports scan_en]

# reports at the slow corner
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set file [open $reports/place_timing.txt w]
puts $file [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $file [format "cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $file [format "setup at SS: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $file ""
puts $file [format "%-56s %-56s %9s" startpoint endpoint slack]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  puts $file [format "%-56s %-56s %9.1f" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area
