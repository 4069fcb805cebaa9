set platform $::env(FLOW_HOME)/platforms/asap7
set root [file dirname [file dirname [file normalize [info script]]]]
set sdc_file $root/constraints/spgemm.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc_file $::env(SDC)
}
set macro_masters {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}

proc fail {message} {
  puts "clock_report: FAIL: $message"
  exit 1
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  fail "missing database: set ODB to a database after the clock tree"
}

# slow corner
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group [list SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                   INVBUF_${vt}_SS_nldm_220122.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

read_db $::env(ODB)
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "from $::env(SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::worst_slack_cmd max

# the tree must exist: buffers on the clock nets
set tree_cells 0
foreach inst [$block getInsts] {
  set output_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output_net [$iterm getNet]
    }
  }
  if {$output_net ne "" && [$output_net getSigType] eq "CLOCK" && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
    incr tree_cells
  }
}
if {$tree_cells == 0} {
  fail "$::env(ODB) has no clock buffer on a clock net, so no tree to report"
}

# clock arrival of the rising edge at a pin, midway between early and late, in ps
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        dict lappend found $clock [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  set result {}
  dict for {clock times} $found {
    dict set result $clock [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }
  return $result
}

# register clock pins, without macros and clock gates
set register_arrival {}
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  set master [$cell name]
  if {$master in $macro_masters || [string match ICG* $master]} {
    continue
  }
  set name [get_full_name [$pin instance]]
  dict set clock_pin_of $name $pin
  dict for {clock time} [arrival $pin] {
    dict set register_arrival $clock $name $time
  }
}
if {![dict size $register_arrival]} {
  fail "no register has a propagated clock arrival"
}

puts "clock_report: $::env(ODB), slow corner, parasitics $parasitics"
puts "  clock buffers and inverters on clock nets: $tree_cells"

# clock cells by kind: every cell whose input is on a clock net, by name and function
set kinds {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(SDFH|DFF)} $master]} {
    continue
  }
  set on_clock 0
  set drives 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
      set drives 1
    }
  }
  if {!$on_clock} {
    continue
  }
  set name [$inst getName]
  if {[string match ICG* $master]} {
    set kind "clock gates"
  } elseif {![regexp {^(BUF|INV|CKINV)} $master]} {
    set kind "test clock mux"
  } elseif {!$drives || [string match clkload* $name]} {
    set kind "dummy loads"
  } elseif {[string match sram_clock_* $name]} {
    set kind "SRAM clock buffers"
  } elseif {[string match clock_balance_* $name]} {
    set kind "balance buffers"
  } elseif {[string match delaybuf_* $name]} {
    set kind "delay buffers"
  } elseif {[regexp {^(wire[0-9]|max_length|clock_repeat_|split[0-9])} $name]} {
    set kind "repeaters"
  } elseif {[regexp {^(clkbuf_leaf_|clock_leaf_|clock_level_)} $name]} {
    set kind "leaf buffers"
  } elseif {[regexp {^(clkbuf_|clock_trunk_)} $name]} {
    set kind "trunk buffers"
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    continue
  } else {
    set kind "other buffers"
  }
  dict incr kinds "$kind, [regsub {_ASAP7_75t_.*} $master {}]"
}
puts "  clock cells by kind:"
foreach key [lsort [dict keys $kinds]] {
  puts [format "    %-50s %6d" $key [dict get $kinds $key]]
}

# insertion delay and skew
set mean_arrival {}
dict for {clock registers} $register_arrival {
  set times [dict values $registers]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set mean_arrival $clock $mean
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "  %s: %d registers, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $clock [llength $times] $low $high $mean [expr {$high - $low}]]
}

# clock-pin slew at SS; the limit of 60 ps holds at TT
set worst_slew 0.0
set worst_slew_pin ""
dict for {name pin} $clock_pin_of {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
puts [format "  register clock-pin slew at SS: worst %.1f ps at %s" $worst_slew $worst_slew_pin]

# the clock path of the latest register on clk and of the one nearest the mean, cell by cell
proc path_stages {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set net [[$inst findITerm CLK] getNet]
  set stages {}
  while {$net ne "NULL"} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      break
    }
    set cell [$source getInst]
    set cell_name [string map {\\ ""} [$cell getName]]
    set input ""
    foreach iterm [$cell getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] eq "CLOCK"} {
        set input $iterm
      }
    }
    set out [get_property [get_pins $cell_name/[[$source getMTerm] getName]] arrival_max_rise]
    if {$input eq ""} {
      lappend stages [list $cell_name [[$cell getMaster] getName] "" $out]
      break
    }
    set in [get_property [get_pins $cell_name/[[$input getMTerm] getName]] arrival_max_rise]
    lappend stages [list $cell_name [[$cell getMaster] getName] $in $out]
    set net [$input getNet]
  }
  foreach stage [lreverse $stages] {
    lassign $stage cell_name master in out
    if {$in eq ""} {
      puts [format "      %-40s %-22s        out %6.1f" $cell_name $master $out]
    } else {
      puts [format "      %-40s %-22s in %6.1f out %6.1f" $cell_name $master $in $out]
    }
  }
  set pin [get_pins [string map {\\ ""} $name]/CLK]
  puts [format "      %-40s %-22s in %6.1f" [string map {\\ ""} $name] clock [get_property $pin arrival_max_rise]]
}
if {[dict exists $register_arrival clk]} {
  set registers [dict get $register_arrival clk]
  set mean [dict get $mean_arrival clk]
  set latest ""
  set earliest ""
  set middle ""
  dict for {name time} $registers {
    if {$latest eq "" || $time > [dict get $registers $latest]} {
      set latest $name
    }
    if {$earliest eq "" || $time < [dict get $registers $earliest]} {
      set earliest $name
    }
    if {$middle eq "" || abs($time - $mean) < abs([dict get $registers $middle] - $mean)} {
      set middle $name
    }
  }
  puts "  clock path of the latest register on clk (late arrivals, ps):"
  path_stages $latest
  puts "  clock path of the register nearest the mean on clk:"
  path_stages $middle
  puts "  clock path of the earliest register on clk:"
  path_stages $earliest

  # gated groups: the registers behind the gates of one enable, or behind none
  set groups {}
  dict for {name time} $registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    set group ungated
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set source ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      if {$source eq "" || ![regexp {^(BUF|ICG)} [[$source getMaster] getName]]} {
        break
      }
      if {[string match ICG* [[$source getMaster] getName]]} {
        # the enable's source, through the buffers that repair put on it
        set enable [[$source findITerm ENA] getNet]
        while {1} {
          set enable_source ""
          foreach iterm [$enable getITerms] {
            if {[$iterm isOutputSignal]} {
              set enable_source [$iterm getInst]
            }
          }
          if {$enable_source eq "" || ![string match BUF* [[$enable_source getMaster] getName]]} {
            break
          }
          set enable [[$enable_source findITerm A] getNet]
        }
        set group [$enable getName]
        break
      }
      set net [[$source findITerm A] getNet]
    }
    dict lappend groups $group $time
  }
  set means {}
  dict for {group times} $groups {
    lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  puts [format "  clk gated groups: %d (the ungated registers one of them), group means %.1f to %.1f ps, spread %.1f ps" \
    [dict size $groups] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
}

# sram clock pins against the registers that they talk to
puts "  SRAM clock pins against their registers (negative is early):"
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  incr macros
  set name [$inst getName]
  set clock_pins [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"]
  if {![llength $clock_pins]} {
    set clock_pins [get_pins -quiet "$name/clk $name/wclk $name/rclk"]
  }
  set neighbours {}
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set other [get_full_name [$pin instance]]
    if {[dict exists $clock_pin_of $other]} {
      dict set neighbours $other 1
    }
  }
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set other [get_full_name [$pin instance]]
    if {[dict exists $clock_pin_of $other]} {
      dict set neighbours $other 1
    }
  }
  foreach clock_pin $clock_pins {
    dict for {clock time} [arrival $clock_pin] {
      set times {}
      foreach other [dict keys $neighbours] {
        if {[dict exists $register_arrival $clock $other]} {
          lappend times [dict get $register_arrival $clock $other]
        }
      }
      if {![llength $times]} {
        puts [format "    %s/%s: %.1f ps, no register of %s next to it" $name [get_name $clock_pin] $time $clock]
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "    %s/%s: %.1f ps, %d registers at %.1f ps mean, %+.1f ps" \
        $name [get_name $clock_pin] $time [llength $times] $mean [expr {$time - $mean}]]
    }
  }
}
if {$macros == 0} {
  puts "    no SRAM in the database"
}

# registers on port paths against their clock's mean arrival
set limits {}
foreach clock [dict keys $register_arrival] {
  set period [get_property [get_clocks $clock] period]
  dict set limits $clock [expr {max(0.05 * $period, 30.0)}]
}
set timed_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![regexp {^(clk|apb_clk|rst_n|apb_rst_n|scan_en|test_mode)$} $name]} {
    lappend timed_ports $port
  }
}
set port_registers {}
foreach pin [get_fanout -from [get_ports -filter "direction == input" $timed_ports] -endpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [get_ports -filter "direction == output" $timed_ports] -startpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}

set faults 0
dict for {clock registers} $register_arrival {
  set mean [dict get $mean_arrival $clock]
  set limit [dict get $limits $clock]
  set count 0
  set over 0
  set worst 0.0
  set worst_name ""
  foreach name [dict keys $port_registers] {
    if {![dict exists $registers $name]} {
      continue
    }
    incr count
    set offset [expr {[dict get $registers $name] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
    if {abs($offset) > $limit} {
      incr over
    }
  }
  if {$count == 0} {
    continue
  }
  puts [format "  %s port registers: %d, worst %s at %+.1f ps from the mean, limit %.1f ps, over the limit: %d" \
    $clock $count $worst_name $worst $limit $over]
  incr faults $over
}
if {![dict size $port_registers]} {
  fail "no register on a port path"
}

# hold buffers by channel and region
set core [$block getCoreArea]
set core_x [list [$core xMin] [$core xMax]]
set core_y [list [$core yMin] [$core yMax]]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [list [$inst getName] [$inst getBBox]]
  }
}
set channels {}
foreach first $boxes {
  foreach second $boxes {
    lassign $first first_name first_box
    lassign $second second_name second_box
    set gap [expr {[$second_box xMin] - [$first_box xMax]}]
    set low [expr {max([$first_box yMin], [$second_box yMin])}]
    set high [expr {min([$first_box yMax], [$second_box yMax])}]
    if {$gap <= 0 || $gap > [ord::microns_to_dbu 40] || $high <= $low} {
      continue
    }
    lappend channels [list "channel $first_name | $second_name" [$first_box xMax] $low [$second_box xMin] $high]
  }
}
set hold_counts {}
set hold_kinds {}
set hold_total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr hold_total
  lassign [$inst getLocation] x y
  set region ""
  foreach channel $channels {
    lassign $channel label x_low y_low x_high y_high
    if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
      set region $label
      break
    }
  }
  if {$region eq ""} {
    set column [expr {min(2, int(3.0 * ($x - [lindex $core_x 0]) / ([lindex $core_x 1] - [lindex $core_x 0])))}]
    set row [expr {min(2, int(3.0 * ($y - [lindex $core_y 0]) / ([lindex $core_y 1] - [lindex $core_y 0])))}]
    set region "[lindex {south middle north} $row]-[lindex {west centre east} $column]"
  }
  dict incr hold_counts $region

  # endpoint kind: the pins that the buffer's chain of hold buffers ends on
  set kinds {}
  set nets [list [[$inst findITerm Y] getNet]]
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[regexp {^hold[0-9]+$} [$load_inst getName]]} {
          lappend next [[$load_inst findITerm Y] getNet]
        } elseif {[[$load_inst getMaster] isBlock]} {
          dict set kinds "SRAM input" 1
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          dict set kinds "scan input" 1
        } else {
          dict set kinds "functional" 1
        }
      }
      if {[llength [$net getBTerms]]} {
        dict set kinds "output port" 1
      }
    }
    set nets $next
  }
  set kind [join [lsort [dict keys $kinds]] " and "]
  dict incr hold_kinds [expr {$kind eq "" ? "no load" : $kind}]
}
puts "  hold buffers: $hold_total"
foreach kind [lsort [dict keys $hold_kinds]] {
  puts [format "    by endpoint, %-53s %6d" $kind [dict get $hold_kinds $kind]]
}
foreach region [lsort [dict keys $hold_counts]] {
  puts [format "    %-60s %6d" $region [dict get $hold_counts $region]]
}

if {$faults} {
  puts "clock_report: FAIL ($faults port registers over the skew limit)"
  exit 1
}
puts "clock_report: PASS"
