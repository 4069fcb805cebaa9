source $::env(FLOW_DIR)/setup.tcl
read_db $build/5_4_shift.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set reports $build/reports
set block [ord::get_db_block]

# Sign-off's DRC found two V1 cuts in neighbouring rows 72 nm and 126 nm apart, corner to corner
# (rule V1.S.2, which the router's LEF rules do not hold): the QN pin's via of a flop and the
# clock pin's via of the gate below it (run base-1.1). The flop moves one site east into the
# free sites beside it, and its nets are routed again. A move applies only while the cell
# stands where it stood in that run, with its new sites free.
set moves [list [list {lanes\[1\].u_lane.slots\[0\].buffer\[79\]$_DFF_P_} 10908 153630 54]]
set file [open $reports/drc_fix.txt w]
set rerouted {}
foreach move $moves {
  lassign $move name x y step
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts $file "no cell $name: left alone"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    puts $file "$name stands at [$box xMin] [$box yMin], not at $x $y: left alone"
    continue
  }
  set blocked 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] &&
        [$other_box xMin] < [$box xMax] + $step && [$other_box xMax] > [$box xMax]} {
      set blocked 1
    }
  }
  if {$blocked} {
    puts $file "$name: the site east of it is taken, left alone"
    continue
  }
  lassign [$inst getLocation] location_x location_y
  $inst setLocation [expr {$location_x + $step}] $location_y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted [$net getName]
    }
  }
  puts $file "$name moved $step nm east"
}
puts $file "nets routed again: [llength $rerouted] ([join $rerouted {, }])"

# An incremental route on this routed database lost the access point of an untouched pin
# (DRT-1231 at lanes[5].u_lane.fetch_line[12] SE, run base-1.1) with one cell moved and five
# nets destroyed, in a session of its own. Every signal wire but the clock tree's is then routed
# again on the kept global route, as the ECO does.
if {[llength $rerouted]} {
  check_placement -verbose
  set log $reports/drc_fix_route.log
  if {[catch {tee -file $log "detailed_route -output_drc $reports/drc_fix_drc.rpt -droute_end_iter 15 -verbose 1"} message]} {
    set route_log [open $log]
    set lost [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} "[read $route_log]\n$message"]
    close $route_log
    if {![llength $lost]} {
      error "detailed route of the fix: $message"
    }
    puts $file "incremental route stopped: [lindex $lost 1]; every signal wire but the clock's routed again"
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    tee -file $log "detailed_route -output_drc $reports/drc_fix_drc.rpt -droute_end_iter 15 -verbose 1"
  }
  check_antennas
  set violations 0
  if {[file exists $reports/drc_fix_drc.rpt]} {
    set drc [open $reports/drc_fix_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
  }
  puts $file "detailed route violations: $violations"
}
close $file
write_db $build/5_5_fix.odb
