# The clock network is LVT. Every buffer, inverter and delay cell reached from the clock ports
# through any cell but a register or macro takes its LVT twin, which has the same footprint and
# pins, so that placement and wiring stand.
proc lvt_clock_network {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm clk] getNet] [[$block findBTerm apb_clk] getNet]]
  set seen {}
  set swapped 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]] ||
            [[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ASYNC)} $name]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[regexp {^((BUF|INV|CKINV|HB).*_ASAP7_75t_)(R|SL)$} $name -> base]} {
          set lvt [[ord::get_db] findMaster ${base}L]
          if {$lvt eq "NULL"} {
            error "no LVT twin of $name for [$inst getName]"
          }
          $inst swapMaster $lvt
          incr swapped
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $swapped
}
