# Every register is put one cell below the tree's sinks. Each clock gate is cloned by
# location, one clone for each cluster of its registers, and the clone is placed at its
# cluster's centre. The ungated registers get leaf buffers in the same way. The tree builder
# then builds only the trunk, to the gates' and leaf buffers' clock pins, and no gated subtree
# is left to balance afterwards. In release 1.0 the 15 gates of 256 registers each sat about
# 100 um from their registers, whose subtrees spread over 120 um.
# Cluster size and sizes by cluster, so that the registers' clock pins see at most about
# 45 ps of slew at SS on placement parasitics, which was 38 ps at TT on release 1.0's tree and
# 55.2 ps at TT once routed, against the limit of 60. Clusters of 24 registers within 50 um
# behind ICGx3 and ICGx4 reached 64 to 75 ps at SS on average (run tree-e9).
set leaf_size 16
set leaf_diameter 30.0
set leaf_slew 45.0
set leaf_gates {ICGx2_ASAP7_75t_L 4 ICGx3_ASAP7_75t_L 8 ICGx4_ASAP7_75t_L 12 ICGx5_ASAP7_75t_L 1000}
set leaf_buffers {BUFx4_ASAP7_75t_L 8 BUFx6f_ASAP7_75t_L 12 BUFx8_ASAP7_75t_L 1000}

proc leaf_master {table count} {
  foreach {name limit} $table {
    if {$count <= $limit} {
      return [[ord::get_db] findMaster $name]
    }
  }
}

# sinks as {iterm x y}, split along the longer side into clusters of about equal count
proc split_sinks {sinks parts {diameter ""}} {
  global leaf_diameter
  if {$diameter eq ""} {
    set diameter $leaf_diameter
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$parts <= 1 && [ord::dbu_to_microns [expr {$width + $height}]] <= $diameter ||
      [llength $sinks] < 2} {
    return [list $sinks]
  }
  set parts [expr {max(2, $parts)}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set low [expr {$parts / 2}]
  set cut [expr {int(round([llength $sorted] * double($low) / $parts))}]
  set cut [expr {min(max($cut, 1), [llength $sorted] - 1)}]
  return [concat [split_sinks [lrange $sorted 0 $cut-1] $low $diameter] \
    [split_sinks [lrange $sorted $cut end] [expr {$parts - $low}] $diameter]]
}

proc cluster_centre {sinks} {
  set sx 0
  set sy 0
  foreach sink $sinks {
    incr sx [lindex $sink 1]
    incr sy [lindex $sink 2]
  }
  set count [llength $sinks]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

proc place_leaf {inst centre} {
  lassign $centre x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set leaf_nets {}
set clones 0
set buffers 0
set cluster_counts {}

# clk from its port, and the APB registers' clock from the test clock mux
foreach root {clk register_clock} {
  set clock_net [$block findNet $root]
  set gates {}
  set registers {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
    } elseif {[regexp {^(SDFH|DFF)} $master]} {
      lappend registers [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }

  # gate clones
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks [net_sinks $output]
    set parts [expr {([llength $sinks] + $leaf_size - 1) / $leaf_size}]
    set index 0
    foreach cluster [split_sinks $sinks $parts] {
      set count [llength $cluster]
      dict incr cluster_counts $count
      set master [leaf_master $leaf_gates $count]
      if {$index == 0} {
        set inst $gate
        if {[$gate getMaster] ne $master} {
          $gate swapMaster $master
        }
        set net $output
      } else {
        set inst [odb::dbInst_create $block $master "[$gate getName]_clone_$index"]
        set net [odb::dbNet_create $block "[$output getName]_clone_$index"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$inst findITerm GCLK] connect $net
        foreach sink $cluster {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      place_leaf $inst [cluster_centre $cluster]
      lappend leaf_nets [$net getName]
      incr index
    }
  }

  # leaf buffers for the ungated registers
  set parts [expr {([llength $registers] + $leaf_size - 1) / $leaf_size}]
  set first $buffers
  foreach cluster [split_sinks $registers $parts] {
    set count [llength $cluster]
    dict incr cluster_counts $count
    set inst [odb::dbInst_create $block [leaf_master $leaf_buffers $count] "clock_leaf_$buffers"]
    set net [odb::dbNet_create $block "clock_leaf_net_$buffers"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $clock_net
    [$inst findITerm Y] connect $net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_leaf $inst [cluster_centre $cluster]
    lappend leaf_nets [$net getName]
    incr buffers
  }
  puts "clock gates: $root, [llength $gates] gates, [expr {$buffers - $first}] leaf buffers for [llength $registers] ungated registers"
}
global_connect

set sizes {}
foreach count [lsort -integer [dict keys $cluster_counts]] {
  lappend sizes "$count:[dict get $cluster_counts $count]"
}
puts "clock gates: $clones clones, registers per leaf cell (count:cells) [join $sizes {, }]"

# Leaf cells are resized, one step a round and two at most, once the trunk is built and timed.
# A cell whose output slew is over the limit, or whose output arrival is later than the median
# of its clock's leaf cells, takes the next size up. A cluster's load and its distance from the
# trunk otherwise set the delay of its last two cells, which spread over 115 ps at SS (run
# tree-e6). Cells are never made smaller than chosen for their load, because that cost slew.
set leaf_families {
  {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L
   ICGx8DC_ASAP7_75t_L}
  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
   BUFx16f_ASAP7_75t_L}
}

proc balance_leaf_cells {rounds tolerance} {
  global leaf_families leaf_slew
  set block [ord::get_db_block]
  set leaves {}
  set first_size {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend leaves [list $inst CLK GCLK]
    } elseif {[string match clock_leaf_* [$inst getName]]} {
      lappend leaves [list $inst A Y]
    } else {
      continue
    }
    dict set first_size [$inst getName] [[$inst getMaster] getName]
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    set by_clock {}
    foreach leaf $leaves {
      lassign $leaf inst input output
      set name [string map {\\ ""} [$inst getName]]
      set clocks [get_property [get_pins $name/$input] clocks]
      if {[llength $clocks] != 1} {
        continue
      }
      set clock [get_full_name $clocks]
      set arrival [get_property [get_pins $name/$output] arrival_max_rise]
      set slew [get_property [get_pins $name/$output] slew_max_rise]
      lappend arrivals [list $inst $clock $arrival $slew]
      dict lappend by_clock $clock $arrival
    }
    set targets {}
    dict for {clock times} $by_clock {
      set times [lsort -real $times]
      dict set targets $clock [lindex $times [expr {[llength $times] / 2}]]
    }
    set changed 0
    foreach entry $arrivals {
      lassign $entry inst clock arrival slew
      set offset [expr {$arrival - [dict get $targets $clock]}]
      if {$slew <= $leaf_slew && $offset <= $tolerance} {
        continue
      }
      set master [[$inst getMaster] getName]
      foreach family $leaf_families {
        set index [lsearch -exact $family $master]
        if {$index < 0} {
          continue
        }
        set first [lsearch -exact $family [dict get $first_size [$inst getName]]]
        incr index
        if {$index < [llength $family] && $index - $first <= 2} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $family $index]]
          incr changed
        }
      }
    }
    set times [lsort -real [dict get $by_clock clk]]
    set slews [lsort -real [lmap entry $arrivals {lindex $entry 3}]]
    puts [format "clock leaves, round %d: %d leaf cells resized, clk leaf outputs %.1f to %.1f ps, worst slew %.1f ps" \
      $round $changed [lindex $times 0] [lindex $times end] [lindex $slews end]]
    if {!$changed} {
      break
    }
  }
  estimate_parasitics -placement
}
