# Repair at two stages. REPAIR_DB in, REPAIR_OUT out. Without REPAIR_SPEF the parasitics come
# from the global route and the changed nets are routed globally; with it they are extracted
# from the routed database and the changes are also routed in detail. REPAIR_MODE func
# (repair_design, setup and hold at SS and FF) or shift (hold alone, REPAIR_CORNER ss or ff,
# one corner a session: with both loaded the test clock mux's generated clock takes the SS
# latency at FF, which showed hold misses of 116 ps that do not exist).
set corners [expr {[info exists ::env(REPAIR_CORNER)] ? $::env(REPAIR_CORNER) : {ss ff}}]
source $::env(FLOW_DIR)/setup.tcl
read_db $build/$::env(REPAIR_DB)
set mode [expr {[info exists ::env(REPAIR_MODE)] ? $::env(REPAIR_MODE) : "func"}]
design_settings
set ::clock_tree_built 1
set spef [expr {[info exists ::env(REPAIR_SPEF)] ? $::env(REPAIR_SPEF) : ""}]
set label [expr {$spef eq "" ? "global route" : "extracted"}]
# Extracted parasitics come before the SDC, whose port budgets take the register that stands at
# the mean clock arrival when it is read. Read first, the SDC took one 12 ps later at FF and
# showed +10.8 ps of hold where sign-off saw -1.2 ps (scan_in[10], run full3-l7).
if {$spef ne ""} {
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $build/$spef
    }
  } else {
    read_spef $build/$spef
  }
}
if {$mode eq "shift"} {
  set ::SIGNOFF_MODE shift
  read_sdc $sdc_file
} else {
  read_sdc $sdc_file
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -setup -to [get_pins */SI]
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set reports $build/reports
set block [ord::get_db_block]
if {$spef eq ""} {
  estimate_parasitics -global_routing
}

proc worst {file label} {
  global corners mode
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  foreach corner $corners {
    foreach side {max min} {
      set scene [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
      set paths [find_timing_paths -path_delay $side {*}$scene -group_path_count 1 -sort_by_slack]
      set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      puts $file [format "%-22s %-3s %s WNS %s ps" $label $corner [expr {$side eq "max" ? "setup" : "hold "}] $slack]
    }
  }
  puts $file [format "%-22s setup TNS %.1f ps" $label [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
  }
}
set summary [open $reports/[file rootname $::env(REPAIR_OUT)].txt w]
worst $summary "$label, $mode"

# clock cells of another Vt, such as the dummy loads below the test clock mux (63 inverters,
# run full3-l7)
if {$spef ne "" && $mode eq "func"} {
  source $::env(FLOW_DIR)/clock_lvt.tcl
  puts $summary "clock buffers and inverters swapped to LVT: [lvt_clock_network]"
  worst $summary "clock LVT, $mode"
}

# what each cell and net was before the repair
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

# Repair. The changed nets are estimated from their global route, so the slew limit keeps 20%
# on global-route parasitics (pins that met it there reached 396.5 ps against 320 on the
# extracted wires of run full2-l7) and 10% on extracted ones. On extracted parasitics the func
# round reroutes every wire (below), so it keeps 10 ps of setup margin against the change of
# the unchanged nets' routes.
global_route -start_incremental
if {$mode eq "func"} {
  repair_design -slew_margin [expr {$spef eq "" ? 20 : 10}]
  repair_timing -setup -setup_margin [expr {$spef eq "" ? 0 : 10}] -repair_tns 100
}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
# shift rounds on extracted parasitics repair to 0 ps: this extraction read sign-off's slack to
# 0.1 ps in run full-l7
set hold_margin [expr {$spef ne "" && $mode eq "shift" ? 0 : 5}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell($name)] && [lindex $cell($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# V1 cuts corner to corner in the routed input: one cell of each pair moves, and its nets are
# routed again with the changed ones
if {$spef ne ""} {
  source $::env(FLOW_DIR)/v1_spacing.tcl
  set conflicts [v1_conflicts $block]
  puts $summary "V1 corner conflicts before the route: [llength $conflicts]"
  v1_clear $block $conflicts $summary
}
check_placement -verbose

# nets whose pins changed or whose cells were added, resized or moved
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
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rewired [dict size $changed]
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_[file rootname $::env(REPAIR_OUT)].rpt
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided} {
  error "$unguided nets have no global route"
}
worst $summary "repaired, estimated"
puts $summary "nets rewired: $rewired"
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell($name)]} {
    incr added
  } elseif {[lindex $cell($name) 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts $summary "cells added: $added, resized: $resized, removed: [expr {[array size cell] + $added - [llength [$block getInsts]]}]"

# Detailed route. Incremental routing of the changed nets stopped on DRT-1231 at an untouched
# SI pin in iteration 2 of all three attempts of run full3-l7, and its iteration 0 spans the
# whole die anyway (about 15 of the 19 minutes of a full one). So the func round, which adds
# the most cells, and any round whose incremental route loses a pin's access point, route every
# signal wire again on the kept global route, as the first detailed route did.
proc route_all {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set drc $reports/[file rootname $::env(REPAIR_OUT)]_drc.rpt
set log $reports/[file rootname $::env(REPAIR_OUT)]_route.log
proc route_detail {everything} {
  global drc log summary
  if {$everything} {
    route_all
    puts $summary "detailed route: every signal wire"
  }
  if {[catch {tee -file $log "detailed_route -output_drc $drc -droute_end_iter 15 -verbose 1"} message]} {
    set file [open $log]
    set lost [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} "[read $file]\n$message"]
    close $file
    if {![llength $lost] || $everything} {
      error "detailed route of the repair: $message"
    }
    puts $summary "incremental route stopped: [lindex $lost 0]; detailed route: every signal wire"
    route_all
    tee -file $log "detailed_route -output_drc $drc -droute_end_iter 15 -verbose 1"
  }
}
if {$spef ne "" && !$rewired} {
  puts $summary "detailed route not run: no net changed"
} elseif {$spef ne ""} {
  route_detail [expr {$mode eq "func"}]
  set v1_left [v1_route $block $summary]
  check_antennas
  set violations 0
  if {[file exists $drc]} {
    set file [open $drc]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts $summary "detailed route violations: $violations"
  puts $summary "V1 corner conflicts left: $v1_left"
}
close $summary
write_db $build/$::env(REPAIR_OUT)
