set corners {ss ff}
source $::env(FLOW_DIR)/setup.tcl
# ECO_DIR holds start.odb, a copy of the base's final database, and takes the results
set eco $::env(ECO_DIR)
read_db $eco/start.odb
design_settings
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set reports $eco/reports
file mkdir $reports
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

remove_fillers
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Placement parasitics throughout. Global-route parasitics of a routed database were lost for
# many nets once the incremental global route had started (EST-0026), and repair_design then
# stopped on a net without a route tree (RSZ-0074).
estimate_parasitics -placement

# interface slack: C outputs, c_ready, R inputs
proc interface {file label} {
  set groups [list "C outputs" [list -to [get_ports {c_valid c_data*}]] \
    "c_ready" [list -from [get_ports c_ready]] \
    "R inputs" [list -from [get_ports -filter "direction == input" m_axi_r*]]]
  foreach {name selection} $groups {
    foreach corner {ss ff} {
      foreach side {max min} {
        set paths [find_timing_paths {*}$selection -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
        set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $file [format "%-24s %-9s %-3s %s WNS %s ps" $label $name $corner \
          [expr {$side eq "max" ? "setup" : "hold "}] $slack]
      }
    }
  }
  puts $file [format "%-24s setup WNS %.1f ps, TNS %.1f ps" $label [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  flush $file
}
set summary [open $reports/eco.txt w]
interface $summary "base"

# what each cell and net was before the change
foreach inst [$block getInsts] {
  set cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set pins([$net getName]) [net_pins $net]
  }
}

# every change from here is routed again incrementally
global_route -start_incremental

# C stream to the east half of the south edge, in its east-edge order from the south-east corner
# upward, which runs west to east along the south edge. Pin size and pitch follow the scan ports
# on that edge: two M5 tracks apart, as place_pins -min_distance 2 -min_distance_in_tracks.
set die [$block getDieArea]
set core [$block getCoreArea]
set c_terms {}
foreach bterm [$block getBTerms] {
  if {[string match c_* [$bterm getName]]} {
    lappend c_terms [list [[$bterm getBBox] yMin] $bterm]
  }
}
set c_terms [lmap pair [lsort -integer -index 0 $c_terms] {lindex $pair 1}]
set pin_size {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[string match scan_* [$bterm getName]] && [$box yMin] == [$die yMin]} {
    set pin_size [list [$box dx] [$box dy]]
    break
  }
}
lassign $pin_size pin_width pin_height
set pin_layer [$tech findLayer M5]
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set pitch [expr {2 * ([lindex $tracks 1] - [lindex $tracks 0])}]

# Supply straps on M5 above the edge block a slot, so such slots are skipped.
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $pin_layer && [$box yMin] < [$core yMin] + 2 * $dbu} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set clearance [expr {$pin_width / 2 + [$pin_layer getSpacing]}]
proc slot_free {x} {
  global straps clearance
  foreach strap $straps {
    if {$x + $clearance > [lindex $strap 0] && $x - $clearance < [lindex $strap 1]} {
      return 0
    }
  }
  return 1
}

# The group is centred on the port buffers, as near the C output stage as the core's east end
# allows.
set buffers {}
foreach bterm $c_terms {
  foreach iterm [[$bterm getNet] getITerms] {
    lappend buffers [$iterm getInst]
  }
}
set centre 0
foreach inst $buffers {
  set box [$inst getBBox]
  set centre [expr {$centre + ([$box xMin] + [$box xMax]) / 2}]
}
set centre [expr {$centre / [llength $buffers]}]
set span [expr {([llength $c_terms] - 1) * $pitch}]
set last [expr {min($centre + $span / 2, [$core xMax] - $pitch)}]
set slot [expr {[llength $tracks] - 1}]
while {[lindex $tracks $slot] > $last} {
  incr slot -1
}
set pin_x {}
foreach bterm $c_terms {
  while {![slot_free [lindex $tracks $slot]]} {
    incr slot -1
  }
  set pin_x [linsert $pin_x 0 [lindex $tracks $slot]]
  incr slot -2
}
if {[lindex $pin_x 0] < ([$die xMin] + [$die xMax]) / 2} {
  error "the C pins reach the west half of the south edge"
}
foreach bterm $c_terms x $pin_x {
  place_pin -pin_name [$bterm getName] -layer M5 -placed_status \
    -location [list [expr {double($x) / $dbu}] [expr {double([$die yMin] + $pin_height / 2) / $dbu}]] \
    -pin_size [list [expr {double($pin_width) / $dbu}] [expr {double($pin_height) / $dbu}]]
}
puts $summary [format "C pins on M5 from x %.3f to %.3f um, %d pins" [expr {double([lindex $pin_x 0]) / $dbu}] \
  [expr {double([lindex $pin_x end]) / $dbu}] [llength $pin_x]]

# port buffers beside their pins, on the first row
foreach bterm $c_terms x $pin_x {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [$core yMin]
  }
}

# only new, resized and moved cells move in legalization
proc legalize {} {
  global block cell
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell($name)] && $cell($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

legalize
estimate_parasitics -placement
interface $summary "pins moved"

# The clock tree is frozen, its nets and cells dont-touch, and so is every cell outside the moved
# and tightened paths: the fan-in of the C outputs and the fan-out of c_ready and the R inputs,
# up to their registers.
proc cone {nets direction} {
  set cells {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]] ||
          ($direction eq "out" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal])} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach other [$inst getITerms] {
        if {($direction eq "out" ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $cells
}
proc port_nets {pattern direction} {
  global block
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq $direction} {
      lappend nets [$bterm getNet]
    }
  }
  return $nets
}
set cone [dict merge [cone [port_nets c_* OUTPUT] in] [cone [port_nets c_* INPUT] out] \
  [cone [port_nets m_axi_r* INPUT] out]]

# Registers stay free, because the scan flops have no size that may be used, and a net stays
# free only where every cell on it does: the resizer stops with an error (RSZ-3006) when it
# buffers a net with a dont-touch load.
proc register {inst} {
  return [regexp {^(DFF|SDF|DLL|DHL)} [[$inst getMaster] getName]]
}
set free_nets {}
dict for {name inst} $cone {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $free_nets [$net getName]]} {
      continue
    }
    set free 1
    foreach other [$net getITerms] {
      set other [$other getInst]
      if {![dict exists $cone [$other getName]] && ![register $other]} {
        set free 0
      }
    }
    if {$free} {
      dict set free_nets [$net getName] 1
    }
  }
}
set touchable {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![dict exists $cone [$inst getName]] && ![register $inst]} {
    $inst setDoNotTouch 1
    lappend touchable $inst
  }
}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend touchable $net
  }
}
puts $summary "cells free for repair: [dict size $cone], nets: [dict size $free_nets]"

# Repair of the freed paths, with the slew limit kept 35% short. The stretched C nets run 86 um
# from an INVx1 to the port buffer, and their extracted capacitance spread from 9.0 to 20.9 fF
# (0.15 fF/um on average, 0.17 estimated): with 20% kept, output9196/A was estimated at 247 ps
# and extracted at 354 ps against 320 (run release-1.0). Setup is repaired to 75 ps,
# because on the routed base the placement estimate read c_ready's path 71 ps better than its
# extraction (run eco-l7). Pin swaps, clones and buffer removal are left out, because they
# connect pins to nets that may be frozen (ODB-0373). A timing repair that still stops on a
# frozen object keeps what it has done, and its error goes into the summary.
repair_design -slew_margin 35
if {[catch {repair_timing -setup -setup_margin 75 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal} message]} {
  puts $summary "setup repair stopped: $message"
}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
if {[catch {repair_timing -hold -hold_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal} message]} {
  puts $summary "hold repair stopped: $message"
}
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
legalize
foreach object $touchable {
  $object setDoNotTouch 0
}

# new wiring for every net whose pins changed or whose cells were added, resized or moved, and
# for the C port nets
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell($name)] ||
      $cell($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} &&
      (![info exists pins($name)] || $pins($name) ne [net_pins $net])} {
    dict set changed $name $net
  }
}
foreach bterm $c_terms {
  dict set changed [[$bterm getNet] getName] [$bterm getNet]
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
set unguided 0
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided} {
  error "$unguided rewired nets have no global route"
}
estimate_parasitics -placement
interface $summary "repaired, estimated"
puts $summary "nets rewired: [dict size $changed]"

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell($name)]} {
    incr added
    continue
  }
  lassign $cell($name) master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
puts $summary "cells added: $added, resized: $resized, moved: $moved, removed: [expr {[array size cell] + $added - [llength [$block getInsts]]}]"

# After a detailed route, the rewired nets are routed and the later iterations work only where
# violations remain. If the route loses a pin's access point (DRT-1231), every signal wire but
# the clock tree's is destroyed and routed again on the kept global route, once: in run
# full3-l7 the base's incremental route lost the same untouched pin after its net's wires were
# destroyed, three times. The clock nets keep their wires, so the tree stays as it was. V1 cuts
# that the route leaves corner to corner move a cell and route its nets again, as in the base's
# repair. A start database without wires (a global route) has nothing to route in detail.
if {$routed} {
  set drc $reports/eco_drc.rpt
  set log $reports/eco_route.log
  proc route_detail {everything} {
    global block drc log summary
    if {[catch {tee -file $log "detailed_route -output_drc $drc -droute_end_iter 15 -verbose 1"} message]} {
      set file [open $log]
      set lost [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} "[read $file]\n$message"]
      close $file
      if {![llength $lost] || $everything} {
        error "detailed route of the ECO: $message"
      }
      puts $summary "incremental route stopped: [lindex $lost 0]; every signal wire but the clock's routed again"
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      tee -file $log "detailed_route -output_drc $drc -droute_end_iter 15 -verbose 1"
    }
  }
  route_detail 0
  # V1 pairs move cells other than the clock tree's, which stays where it is
  source $::env(FLOW_DIR)/v1_spacing.tcl
  set held {}
  foreach inst [$block getInsts] {
    if {[v1_movable $inst] == 2} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus FIRM
    }
  }
  set v1_left [v1_route $block $summary]
  foreach pair $held {
    [lindex $pair 0] setPlacementStatus [lindex $pair 1]
  }
  check_antennas
  set violations 0
  if {[file exists $drc]} {
    set file [open $drc]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts $summary "detailed route violations: $violations"
  puts $summary "V1 corner conflicts left: $v1_left"
} else {
  puts $summary "detailed route not run: the start database has no wires"
}
close $summary

# fill as in the base
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $eco/final.odb
write_def $eco/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $eco/final.v
