source $::env(FLOW_DIR)/setup.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

# utilization: standard cells and macros over the core, fill left out
set target 56.0
set tolerance 3.0
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
# The target holds for the placed design. JUDGE_UTILIZATION=0 reports it only, for a routed
# database whose tree, repairs and hold buffers came after the floorplan (the ECO's).
set judge [expr {![info exists ::env(JUDGE_UTILIZATION)] || $::env(JUDGE_UTILIZATION)}]
if {$judge && abs($utilization - $target) > $tolerance} {
  fail [format "utilization %.1f%% is not within %.0f points of %.0f%%" $utilization $tolerance $target]
} elseif {!$judge} {
  puts [format "utilization %.1f%% reported, not judged: the %.0f%% target is the placed design's" $utilization $target]
}

# macros: count, orientation, pins facing a free channel, halos and cut rows
set lanes $::env(LANES)
if {[llength $macros] != 10 + $lanes} {
  fail "[llength $macros] macros, expected [expr {10 + $lanes}] for $lanes lanes"
}
set channel [expr {round(10.0 * $dbu)}]
set rows [$block getRows]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    fail "macro $name is $orientation, not R0 or MY"
    continue
  }
  # pins sit on the master's left edge: west for R0, east for MY
  if {$orientation eq "R0"} {
    set face [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set face [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [lindex $face 2] && [lindex $face 0] < [$other_box xMax] &&
        [$other_box yMin] < [lindex $face 3] && [lindex $face 1] < [$other_box yMax]} {
      fail "macro $name faces [$other getName] across less than 10 um"
    }
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "macro $name has no halo"
    continue
  }
  set keepout [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [lindex $keepout 2] && [lindex $keepout 0] < [$row_box xMax] &&
        [$row_box yMin] < [lindex $keepout 3] && [lindex $keepout 1] < [$row_box yMax]} {
      fail "row [$row getName] enters the keep-out of $name"
      break
    }
  }
}

# Pins on their edges. PIN_MAP eco checks the ECO revision, whose C stream is on the east half
# of the south edge. Either way the C pins keep one order along their edge.
set pin_map [expr {[info exists ::env(PIN_MAP)] ? $::env(PIN_MAP) : "base"}]
if {$pin_map ni {base eco}} {
  error "PIN_MAP must be base or eco, not $pin_map"
}
set die [$block getDieArea]
set half_width [expr {([$die xMin] + [$die xMax]) / 2}]
set half_height [expr {([$die yMin] + [$die yMax]) / 2}]
set c_places {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set west [expr {[$box xMin] == [$die xMin]}]
  set east [expr {[$box xMax] == [$die xMax]}]
  set north [expr {[$box yMax] == [$die yMax]}]
  set south [expr {[$box yMin] == [$die yMin]}]
  switch -glob $name {
    clk - rst_n - apb_clk - apb_rst_n - a_* - apb_* {set ok $west}
    m_axi_* {set ok $north}
    c_* {
      if {$pin_map eq "eco"} {
        set ok [expr {$south && [$box xMin] >= $half_width}]
        lappend c_places [list [$box xMin] $name]
      } else {
        set ok [expr {$east && [$box yMax] <= $half_height}]
        lappend c_places [list [$box yMin] $name]
      }
    }
    scan_* - test_mode {set ok [expr {$south && [$box xMax] <= $half_width}]}
    default {set ok 0}
  }
  if {!$ok} {
    fail "pin $name is off its edge"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getRoutingLevel]
      if {$layer < 1 || $layer > 7} {
        fail "pin $name is on [[$shape getTechLayer] getName]"
      }
    }
  }
}

set c_data {}
foreach pair $c_places {
  if {[string match c_data* [lindex $pair 1]]} {
    lappend c_data [lindex $pair 1]
  }
}
set c_order [concat c_valid c_ready [lsort -dictionary $c_data]]
if {[lmap pair [lsort -integer -index 0 $c_places] {lindex $pair 1}] ne $c_order} {
  fail "the C pins are not in the order c_valid, c_ready, c_data\[0\] to c_data\[63\] along their edge"
}

# routing layers in the flow's settings
if {$signal_layers ne {M2 M7} || [lindex $clock_layers end] ne "M7"} {
  fail "signal layers $signal_layers and clock layers $clock_layers leave M1 to M7"
}

# Scan: every chain from scan_in to scan_out, balanced, with no synchronizer first stage. After
# placement scan_en is buffered and the shift paths carry hold buffers, so both are followed
# through buffers.
proc buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc through_buffers {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[buffer $inst] && [$iterm isInputSignal]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ni $nets} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $nets
}
set enable_nets [through_buffers [[$block findBTerm scan_en] getNet]]
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] ni $enable_nets} {
      fail "scan flop [$inst getName] has SE off scan_en"
    }
  } elseif {[string match DFF* $master] && ![regexp {sync[^.]*\.stage1} [$inst getName]]} {
    fail "flop [$inst getName] is not a scan flop"
  } elseif {[string match ICG* $master] && [[$inst findITerm SE] getNet] ni $enable_nets} {
    fail "clock gate [$inst getName] has SE off scan_en"
  }
}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  while {$net ne "NULL" && $net ne $end} {
    set reach [through_buffers $net]
    set next "NULL"
    foreach candidate $reach {
      if {$candidate eq $end} {
        set next $end
        break
      }
      foreach iterm [$candidate getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [[[$iterm getInst] findITerm QN] getNet]
          incr length
          break
        }
      }
      if {$next ne "NULL"} {
        break
      }
    }
    set net $next
    if {$length > $scan_flops} {
      break
    }
  }
  if {$net eq "NULL" || $net ne $end} {
    fail "chain $chain does not reach scan_out\[$chain\] ($length flops traced)"
  }
  lappend lengths $length
}
if {[tcl::mathop::+ {*}$lengths] != $scan_flops} {
  fail "chains hold [tcl::mathop::+ {*}$lengths] of $scan_flops scan flops"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops differ by more than one"
}

puts [format "utilization %.1f%%, %d macros, chains of %d to %d flops" $utilization [llength $macros] \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
