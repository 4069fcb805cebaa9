set corners {ss ff}
source $::env(FLOW_DIR)/setup.tcl
read_db $build/3_detail.odb
design_settings
read_sdc $sdc_file
# the flow leaves scan_en free, so that its net is buffered and shift paths are repaired
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
set block [ord::get_db_block]

# sram clock pins off the net, so that the builder gives them no macro tree of their own
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && $net ne "NULL"} {
      lappend sram_clocks $iterm [$net getName]
      $iterm disconnect
    }
  }
}

source $::env(FLOW_DIR)/clock_gates.tcl

# The trunk from clk in LVT buffers, down to the leaf cells' clock pins. The builder's dummy
# loads balanced its leaf buffers' loads, and in release 1.0 they were 1,360 of its 4,437 cells.
set clock_buffer BUFx12_ASAP7_75t_L
set_cts_config -skip_nets $leaf_nets
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list BUFx8_ASAP7_75t_L $clock_buffer] \
  -sink_clustering_enable -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]

# The builder hangs a cluster of one sink on the trunk net above the leaf buffers, so such a
# leaf cell would be clocked one level early (40 ps at SS, run tree-e8). It gets a buffer of its own.
set lifted 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set input [$inst findITerm CLK]
  } elseif {[string match clock_leaf_* [$inst getName]]} {
    set input [$inst findITerm A]
  } else {
    continue
  }
  set net [$input getNet]
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq "" || ![regexp {^clkbuf_[0-9]} [$source getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "clock_level_$lifted"]
  set output [odb::dbNet_create $block "clock_level_net_$lifted"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $input disconnect
  $input connect $output
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr lifted
}
puts "cts: $lifted leaf cells on trunk nets given a buffer of their own"

# repeaters on the root wire from the clock port and on the tree's long nets
estimate_parasitics -placement
repair_clock_nets
source $::env(FLOW_DIR)/clock_repeat.tcl
# A net is halved only where its wire takes longer than a repeater itself, about 35 ps for
# BUFx12 at SS. On M5 (19.3 ohm and 0.17 fF a micron) that is 0.5 r c L^2 at L near 140 um.
repeat_long_clock_nets 35 $clock_buffer

# the tree in LVT: the root wire's repeaters came out SLVT (run full2-l7)
source $::env(FLOW_DIR)/clock_lvt.tcl
puts "cts: [lvt_clock_network] tree buffers and inverters swapped to LVT"
balance_leaf_cells 4 8.0

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# trunk nets that drive leaf cells, and the nets one buffer above them
set lower_nets {}
set upper_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set load [$inst findITerm CLK]
  } elseif {[string match clock_leaf_* [$inst getName]]} {
    set load [$inst findITerm A]
  } else {
    continue
  }
  set net [$load getNet]
  set source [driver $net]
  if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} {
    continue
  }
  dict set lower_nets [$net getName] $net
  set upper [[$source findITerm A] getNet]
  set upper_source [driver $upper]
  if {$upper_source ne "" && [string match BUF* [[$upper_source getMaster] getName]]} {
    dict set upper_nets [$upper getName] $upper
  }
}

# the nearest load pins of the nets, as {net pin distance}
proc nearest_nets {nets x y count} {
  set ranked {}
  dict for {name net} $nets {
    set best ""
    set best_distance 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] || [string match sram_clock_* [[$pin getInst] getName]]} {
        continue
      }
      lassign [$pin getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $pin
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      lappend ranked [list $net $best $best_distance]
    }
  }
  return [lrange [lsort -integer -index 2 $ranked] 0 $count-1]
}

# Each SRAM clock pin gets a buffer of its own, which stands just outside the macro's pin edge
# and is first hung on the nearest net that drives leaf cells. The pin's 25 fF stays off the
# nets that drive the registers.
set master [[ord::get_db] findMaster $clock_buffer]
set hung 0
foreach {iterm net_name} $sram_clocks {
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set box [$macro getBBox]
  set offset [ord::microns_to_dbu 3.0]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set buffer_x [expr {[$box xMin] - $offset}]
  } else {
    set buffer_x [expr {[$box xMax] + $offset}]
  }
  set name "sram_clock_$hung"
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [lindex [nearest_nets $lower_nets $x $y 1] 0 0]
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  incr hung
}
puts "cts: $hung SRAM clock pins on buffers of their own"

write_db $build/4_1_tree.odb

# Port budgets count from the tree's mean arrival from here on, so the constraints are read
# again after each change to the tree.
proc read_tree_constraints {} {
  global sdc_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  unset_case_analysis [get_ports scan_en]
  # Free for hold repair of the shift paths only: scan_en switches only in shift, at 100 MHz.
  set_false_path -setup -from [get_ports scan_en]
  # shift paths likewise: their setup counts at 100 MHz, their hold at every speed
  set_false_path -setup -to [get_pins */SI]
  estimate_parasitics -placement
}
read_tree_constraints
report_clock_skew -setup
report_clock_latency

# SRAM clock offsets. Each SRAM buffer may move to one of the nearest nets of the two lowest
# trunk levels, whichever comes nearest 40 ps before the registers next to the SRAM (those in
# its inputs' fan-in and its outputs' fan-out). The SRAM's arrival on a net is taken as the
# net's arrival at its nearest pin plus the buffer's and wire's delay measured on the first
# net. One level is about 50 ps at SS, so neither level alone puts every SRAM about 40 ps early.
set sram_lead 40.0
set sram_tries 3
proc neighbour_mean {macro} {
  set cell [get_cells [string map {\\ ""} [$macro getName]]]
  set times {}
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] \
                 [get_fanout -from $outputs -endpoints_only -flat]] {
    set other [$pin instance]
    if {[regexp {^(SDFH|DFF)} [get_property $other ref_name]]} {
      lappend times [get_property [get_pins [get_full_name $other]/CLK] arrival_max_rise]
    }
  }
  if {![llength $times]} {
    error "no register next to [$macro getName]"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc iterm_arrival {iterm} {
  set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property [get_pins $name] arrival_max_rise]
}

# With earlier_only, a buffer only moves to a net that clocks its SRAM earlier, so that the
# hold repair already done on the SRAM's inputs stands.
proc place_sram_clocks {earlier_only} {
  global sram_clocks lower_nets upper_nets sram_lead sram_tries
  set moves {}
  foreach {iterm net_name} $sram_clocks {
    set macro [$iterm getInst]
    set input [[driver [$iterm getNet]] findITerm A]
    lassign [$iterm getAvgXY] found x y
    set now [iterm_arrival $iterm]
    set own_delay [expr {$now - [iterm_arrival $input]}]
    set target [expr {[neighbour_mean $macro] - $sram_lead}]
    set best [$input getNet]
    set best_error [expr {abs($now - $target)}]
    foreach candidate [concat [nearest_nets $lower_nets $x $y $sram_tries] \
                         [nearest_nets $upper_nets $x $y $sram_tries]] {
      set predicted [expr {[iterm_arrival [lindex $candidate 1]] + $own_delay}]
      set error [expr {abs($predicted - $target)}]
      if {$error < $best_error && (!$earlier_only || $predicted < $now)} {
        set best [lindex $candidate 0]
        set best_error $error
      }
    }
    lappend moves $input $best
  }
  foreach {input net} $moves {
    $input disconnect
    $input connect $net
  }
  estimate_parasitics -placement
  foreach {iterm net_name} $sram_clocks {
    set macro [$iterm getInst]
    puts [format "cts: %s/%s on %s, %+.1f ps against its registers" [$macro getName] \
      [[$iterm getMTerm] getName] [[[[driver [$iterm getNet]] findITerm A] getNet] getName] \
      [expr {[iterm_arrival $iterm] - [neighbour_mean $macro]}]]
  }
}
place_sram_clocks 0

source $::env(FLOW_DIR)/clock_mux_leg.tcl
mend_clock_mux_leg

read_tree_constraints
report_clock_skew -setup

# Scan chains again, now by clock. Each chain keeps its flops, which are grouped by the leaf
# net that clocks them, and the groups follow each other from the latest mean arrival to the
# earliest, each walked up or down the chain's strip. A shift path inside a group shares its
# whole clock path, so the 5% derate costs it nothing, and one between groups runs into an
# earlier clock. Sorting by 10 ps bins of arrival mixed leaves inside a bin, and 4,263 of the
# 6,719 hold buffers of the tree stage then stood on scan inputs (run cts4-l7).
set chains {}
set file [open $build/scan_chains.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) \d+$} $line -> chain]} {
    dict set chains $chain {}
  } elseif {$line ne ""} {
    dict lappend chains $chain $line
  }
}
close $file

set clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  dict set clock_pins [string range [get_full_name $pin] 0 end-4] $pin
}
proc clock_arrival {name} {
  global clock_pins
  return [get_property [dict get $clock_pins [string map {\\ ""} $name]] arrival_max_rise]
}
proc clock_name {name} {
  global clock_pins
  return [get_full_name [get_property [dict get $clock_pins [string map {\\ ""} $name]] clocks]]
}
proc late_links {names} {
  set count 0
  set previous ""
  foreach name $names {
    set arrival [clock_arrival $name]
    if {$previous ne "" && $arrival > $previous + 5.0} {
      incr count
    }
    set previous $arrival
  }
  return $count
}

set clk_arrivals {}
dict for {name pin} $clock_pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_full_name $clocks] eq "clk" &&
      [regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend clk_arrivals [get_property $pin arrival_max_rise]
  }
}
set clk_mean [expr {[tcl::mathop::+ {*}$clk_arrivals] / [llength $clk_arrivals]}]
puts [format "cts: %d registers on clk, mean arrival %.1f ps" [llength $clk_arrivals] $clk_mean]
set late_before 0
set late_after 0
set stale_drivers {}
set listing [open $build/scan_chains_tree.txt w]
dict for {chain names} $chains {
  set leaves {}
  foreach name $names {
    set leaf [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend leaves [$leaf getName] $name
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach name $members {
      set sum [expr {$sum + [clock_arrival $name]}]
    }
    lappend keyed [list $leaf [expr {$sum / [llength $members]}]]
  }
  set ordered {}
  set upward 1
  foreach entry [lsort -real -decreasing -index 1 $keyed] {
    set members {}
    foreach name [dict get $leaves [lindex $entry 0]] {
      lassign [[$block findInst $name] getLocation] x y
      lappend members [list $name $y $x]
    }
    set direction [expr {$upward ? "-increasing" : "-decreasing"}]
    foreach member [lsort -integer -index 1 $direction [lsort -integer -index 2 $direction $members]] {
      lappend ordered [lindex $member 0]
    }
    set upward [expr {!$upward}]
  }
  # The APB registers have the earliest clock and come last, but a chain that ends on one
  # drives scan_out from apb_clk in func. The earliest clk register is moved behind them, and
  # its one shift path from the early clock is left to hold repair.
  if {[clock_name [lindex $ordered end]] ne "clk"} {
    set index [expr {[llength $ordered] - 1}]
    while {$index >= 0 && [clock_name [lindex $ordered $index]] ne "clk"} {
      incr index -1
    }
    if {$index < 0} {
      error "scan chain $chain has no register on clk to end on"
    }
    set moved [lindex $ordered $index]
    set ordered [lreplace $ordered $index $index]
    lappend ordered $moved
  }
  # Both chain ends are port registers in func (scan_in and scan_out are timed there), and the
  # sorted order would put the chain's latest and earliest flops on them: 7 of them were 63 to
  # 73 ps from the mean in run full2-l7. The clk flop nearest the mean arrival starts the
  # chain and the next nearest ends it, at the cost of two shift paths into a later clock.
  foreach end {first last} {
    set index -1
    set best 0.0
    for {set i [expr {$end eq "first" ? 0 : 1}]} {$i < [llength $ordered]} {incr i} {
      set name [lindex $ordered $i]
      if {[clock_name $name] ne "clk"} {
        continue
      }
      set distance [expr {abs([clock_arrival $name] - $clk_mean)}]
      if {$index < 0 || $distance < $best} {
        set index $i
        set best $distance
      }
    }
    if {$index < 0} {
      error "scan chain $chain has no register on clk to start or end on"
    }
    set name [lindex $ordered $index]
    set ordered [lreplace $ordered $index $index]
    if {$end eq "first"} {
      set ordered [linsert $ordered 0 $name]
    } else {
      lappend ordered $name
    }
  }
  incr late_before [late_links $names]
  incr late_after [late_links $ordered]

  # the chain starts behind the scan_in port's buffer and ends ahead of the scan_out one
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$previous getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set previous [[[$iterm getInst] findITerm Y] getNet]
      break
    }
  }
  puts $listing "chain $chain [llength $ordered]"
  foreach name $ordered {
    set inst [$block findInst $name]
    puts $listing $name
    set scan_input [$inst findITerm SI]
    set old_driver [driver [$scan_input getNet]]
    if {$old_driver ne "" && ![string match SDFH* [[$old_driver getMaster] getName]]} {
      lappend stale_drivers $old_driver
    }
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set port_buffer [driver [$scan_output getNet]]
  if {$port_buffer ne "" && [string match BUF* [[$port_buffer getMaster] getName]]} {
    set scan_output [$port_buffer findITerm A]
  }
  $scan_output disconnect
  $scan_output connect $previous
}
close $listing

# buffers that repair put on the old shift nets and that now drive nothing
set removed 0
foreach inst [lsort -unique $stale_drivers] {
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "cts: scan links into a later clock (over 5 ps) $late_before before and $late_after after ordering, $removed idle buffers removed"
estimate_parasitics -placement
report_checks -path_delay min -scenes {ss ff} -group_path_count 3 -format full_clock_expanded \
  > $build/reports/cts_hold_before_repair.txt

# Setup at SS, then hold at both corners. The HB delay cells are freed for hold only, because
# the SRAM inputs need 50 ps of hold at every corner.
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
# A margin of 15 ps put a buffer on nearly every shift path, and the buffers reached the
# default cap of 20% of the instances, so 5 ps is kept for the change to routed parasitics.
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# The legalizer ignores the soft blockages, so the cells inside them get a site of padding
# on each side while they are legalized, to keep repair and hold buffers from packing the channels.
set blocked_cells {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      lappend blocked_cells $inst
    }
  }
}
puts "cts: [llength $blocked_cells] cells padded inside the placement blockages"

global_connect
foreach inst $blocked_cells {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $blocked_cells {
  dpl::set_padding_inst $inst 0 0
}
check_placement -verbose
estimate_parasitics -placement
place_sram_clocks 1

write_db $build/4_cts.odb

# reports, with scan_en held low as sign-off does in func
set_case_analysis 0 [get_ports scan_en]
set reports $build/reports
set file [open $reports/cts.txt w]
foreach corner $corners {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $file [format "%-5s %s WNS %s ps" $corner [expr {$side eq "max" ? "setup" : "hold "}] $slack]
  }
}
puts $file [format "setup TNS %.1f ps" [sta::total_negative_slack_cmd max]]
set cells 0
set hold_buffers 0
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
  }
  if {[string match clkbuf* [$inst getName]]} {
    incr tree_buffers
  }
}
puts $file "cells $cells, clock buffers $tree_buffers, hold buffers $hold_buffers"
close $file
report_clock_skew -setup >> $reports/cts.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $reports/cts_setup.txt
report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -format end > $reports/cts_hold.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} > $reports/cts_paths.txt
