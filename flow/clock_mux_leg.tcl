# The tree builder balances the APB registers' tree below the test clock mux by a chain of
# delay buffers on the mux's clk leg. In shift mode that clocked the APB registers 0.7 ns after
# the other registers (sign-off run full-l7, hold in shift at SS -718 ps on 347 endpoints). The
# chain goes, and the leg joins the tree net from which the APB registers, in shift mode, meet
# the registers' mean arrival. Their shift arrival is taken as the leg net's arrival, plus the
# AND gate (mux_leg_gate_ps), plus their functional arrival from apb_clk, which passes the same
# OR gate and tree.
# driver: from cts.tcl
set mux_leg_gate_ps 40.0

proc is_buffer {inst} {
  expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}
}

proc is_tree_buffer {inst} {
  expr {[is_buffer $inst] && ([string match delaybuf_* [$inst getName]] ||
        [string match clkbuf_* [$inst getName]] || [string match clock_* [$inst getName]])}
}

# the mux cone: register_clock's driver and the logic gates ahead of it
proc mux_leg_pin {} {
  set block [ord::get_db_block]
  set mux [driver [$block findNet register_clock]]
  if {$mux eq ""} {
    error "clock mux: register_clock has no driver"
  }
  set legs {}
  set cone [list $mux]
  while {[llength $cone]} {
    set next {}
    foreach inst $cone {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
          continue
        }
        set source [driver $net]
        if {[is_tree_buffer $source]} {
          lappend legs $iterm
        } elseif {$source ne "" && ![string match BUF* [[$source getMaster] getName]] &&
                  ![string match INV* [[$source getMaster] getName]]} {
          lappend next $source
        }
      }
    }
    set cone $next
  }
  if {[llength $legs] != 1} {
    error "clock mux: [llength $legs] clock tree pins in the cone of register_clock, not 1"
  }
  return [lindex $legs 0]
}

proc pin_arrival {iterm} {
  set pin [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  return [get_property $pin arrival_max_rise]
}

proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [[ord::get_db_block] findInst [string range [get_full_name $pin] 0 end-4]]
    if {$inst eq "NULL" || ![string match *DFF* [[$inst getMaster] getName]] &&
        ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_full_name $clocks] eq $clock} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {!$count} {
    error "clock mux: no registers on $clock"
  }
  return [expr {$sum / $count}]
}

proc mend_clock_mux_leg {} {
  global mux_leg_gate_ps
  set block [ord::get_db_block]
  set leg [mux_leg_pin]

  # the delay chain: buffers that drive only the next one, up to the first shared net
  set net [$leg getNet]
  set chain {}
  while {[string match delaybuf_* [[set source [driver $net]] getName]] &&
         [llength [$net getITerms]] == 2} {
    lappend chain $source $net
    set net [[$source findITerm A] getNet]
  }
  $leg disconnect
  $leg connect $net
  foreach {inst chain_net} $chain {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $chain_net
  }
  puts "clock mux: [expr {[llength $chain] / 2}] delay buffers removed from [[$leg getInst] getName]/[[$leg getMTerm] getName]"

  # tree nets from the leg up to the root, each tried in turn
  set target [mean_register_arrival clk]
  set below [mean_register_arrival apb_register_clock]
  set candidates {}
  while {1} {
    lappend candidates $net
    set source [driver $net]
    if {![is_buffer $source]} {
      break
    }
    set net [[$source findITerm A] getNet]
  }
  set best ""
  set best_error 0
  foreach net $candidates {
    $leg disconnect
    $leg connect $net
    estimate_parasitics -placement
    set shift [expr {[pin_arrival $leg] + $mux_leg_gate_ps + $below}]
    set error [expr {abs($shift - $target)}]
    puts [format "clock mux: on %s the APB registers would be clocked at %.1f ps in shift, the registers at %.1f" \
      [$net getName] $shift $target]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $leg disconnect
  $leg connect $best
  estimate_parasitics -placement
  puts "clock mux: clk leg on [$best getName]"
}
