# The tree builder balances the clock gates' input pins and the ungated register tree, but
# not what lies below a gate, so after the tree the gated groups' mean arrivals spread over
# 180 ps, the groups of 256 flops earliest and the small ones latest, with the ungated
# registers 30 ps before the gated ones. Every group that is early against the 90th
# percentile of the flops' arrivals is delayed here: a gate gets buffers ahead of its clock
# pin, and the ungated registers get them at the root of their own tree. Groups are only
# ever delayed, because moving late gates up the tree loaded its upper nets and the groups
# did not settle. Each round adds about one buffer for each 20 ps missing, then times the
# tree again.
set balance_tolerance 12.0
set balance_rounds 6
set balance_step 20.0
set balance_buffer BUFx2_ASAP7_75t_L
set register_tree_net clk_regs

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the clock gate above a flop, through tree buffers, or "" for the ungated tree
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set source [clock_driver $net]
    if {$source eq ""} {
      return ""
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      return [$source getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
}

proc insert_clock_buffer {sink_iterms name} {
  global balance_buffer
  set block [ord::get_db_block]
  set net [[lindex $sink_iterms 0] getNet]
  lassign [[[lindex $sink_iterms 0] getInst] getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_buffer] "${name}_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $sink_iterms {
    $iterm disconnect
    $iterm connect $output
  }
}

set block [ord::get_db_block]
set flop_group {}
set flop_pin {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk"} {
    continue
  }
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  dict set flop_group $name [clock_group $inst]
  dict set flop_pin $name $pin
}

set arrivals {}
dict for {name group} $flop_group {
  lappend arrivals [get_property [dict get $flop_pin $name] arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr {[llength $arrivals] * 9 / 10}]]

set inserted 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set sums {}
  set counts {}
  dict for {name group} $flop_group {
    set arrival [get_property [dict get $flop_pin $name] arrival_max_rise]
    dict incr counts $group
    dict set sums $group [expr {[dict exists $sums $group] ? [dict get $sums $group] + $arrival : $arrival}]
  }
  set early {}
  set worst 0.0
  set late 0
  dict for {group sum} $sums {
    set offset [expr {$sum / [dict get $counts $group] - $target}]
    if {$offset < -$balance_tolerance} {
      dict set early $group [expr {max(1, int(round(-$offset / $balance_step)))}]
      set worst [expr {max($worst, -$offset)}]
    } elseif {$offset > $balance_tolerance} {
      incr late
    }
  }
  puts [format "clock balance, round %d: target %.1f ps, %d groups early by up to %.1f ps, %d late" \
    $round $target [dict size $early] $worst $late]
  if {![dict size $early]} {
    break
  }

  dict for {group count} $early {
    for {set step 0} {$step < $count} {incr step} {
      if {$group eq ""} {
        set net [$block findNet $register_tree_net]
        if {$net eq "NULL"} {
          error "no net $register_tree_net at the root of the register tree"
        }
        set sinks {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend sinks $iterm
          }
        }
      } else {
        set sinks [list [[$block findInst $group] findITerm CLK]]
      }
      insert_clock_buffer $sinks "clock_balance_$inserted"
      incr inserted
    }
  }
  global_connect
  estimate_parasitics -placement
}
puts "clock balance: $inserted buffers inserted"
