# V1 cuts corner to corner. The deck keeps two V1 cuts that do not face each other within 27 nm
# at least 23 nm apart where both facing sides have an M2 end-cap of more than 5 nm (V1.S.2); the
# technology LEF gives the router 18 nm in every direction. The cuts are the router's vias, the
# V1 inside the cells (pins and obstructions) and the supply vias beside them; a pair inside one
# cell is the library's. The end-caps come from wire segments, via enclosures and the cells' M2;
# the router's patches are not read, so a pair whose end-cap is a patch is not found. One cell of
# each pair moves a site or two into free sites of its row, and its nets are routed again.

# cuts: {xl yl xh yh kind owner}, kind wire (owner the net), cell (the instance) or supply
proc v1_add {listname x0 y0 box kind owner} {
  upvar $listname cuts
  lappend cuts [list [expr {$x0 + [lindex $box 0]}] [expr {$y0 + [lindex $box 1]}] \
    [expr {$x0 + [lindex $box 2]}] [expr {$y0 + [lindex $box 3]}] $kind $owner]
}

proc v1_via_boxes {boxes} {
  set result {}
  foreach box $boxes {
    lappend result [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $result
}

# V1 and M2 of a master, in its own frame
proc v1_master {master} {
  if {[info exists ::v1_masters($master)]} {
    return $::v1_masters($master)
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[v1_via_boxes [$mpin getGeometry]]
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      lappend boxes {*}[v1_via_boxes [list $box]]
    }
  }
  set ::v1_masters($master) [lsearch -all -inline -regexp $boxes {^(V1|M2) }]
  return $::v1_masters($master)
}

proc v1_bin {x y} {
  return "[expr {$x / $::v1_bin}],[expr {$y / $::v1_bin}]"
}

# an M2 rectangle into each bin that it crosses
proc v1_file {dictname rect} {
  upvar $dictname m2
  for {set bx [expr {[lindex $rect 0] / $::v1_bin}]} {$bx <= [lindex $rect 2] / $::v1_bin} {incr bx} {
    for {set by [expr {[lindex $rect 1] / $::v1_bin}]} {$by <= [lindex $rect 3] / $::v1_bin} {incr by} {
      dict lappend m2 "$bx,$by" $rect
    }
  }
}

# every V1 cut near the routed wires, and the M2 around them
proc v1_shapes {block} {
  set dbu [$block getDbUnitsPerMicron]
  set ::v1_bin [expr {round(0.2 * $dbu)}]
  set cuts {}
  set m2 [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          if {[[$shape getTechLayer] getName] eq "M2"} {
            v1_file m2 [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set boxes [v1_via_boxes [$via getBoxes]]
        if {[lsearch -index 0 $boxes V1] < 0} {
          continue
        }
        set frame [$via getBBox]
        set x [expr {[$shape xMin] - [$frame xMin]}]
        set y [expr {[$shape yMin] - [$frame yMin]}]
        foreach box $boxes {
          set rect [list [expr {$x + [lindex $box 1]}] [expr {$y + [lindex $box 2]}] \
            [expr {$x + [lindex $box 3]}] [expr {$y + [lindex $box 4]}]]
          if {[lindex $box 0] eq "V1"} {
            lappend cuts [list {*}$rect wire $net]
          } elseif {[lindex $box 0] eq "M2"} {
            v1_file m2 $rect
          }
        }
      }
    }
  }
  set near [dict create]
  set fine [expr {round(0.05 * $dbu)}]
  foreach cut $cuts {
    dict set near "[expr {[lindex $cut 0] / $fine}],[expr {[lindex $cut 1] / $fine}]" 1
  }
  foreach inst [$block getInsts] {
    set shapes [v1_master [$inst getMaster]]
    if {![llength $shapes]} {
      continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach shape $shapes {
      lassign $shape layer xl yl xh yh
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
      }
      set rect [list [expr {[$box xMin] + $xl}] [expr {[$box yMin] + $yl}] [expr {[$box xMin] + $xh}] [expr {[$box yMin] + $yh}]]
      if {$layer eq "V1"} {
        lappend cuts [list {*}$rect cell $inst]
      } else {
        v1_file m2 $rect
      }
    }
  }
  # supply vias on the rails: the rail's M2 runs on past them
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        lassign [$sbox getViaXY] x y
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        foreach box [v1_via_boxes [$via getBoxes]] {
          if {[lindex $box 0] eq "V1"} {
            set rect [list [expr {$x + [lindex $box 1]}] [expr {$y + [lindex $box 2]}] \
              [expr {$x + [lindex $box 3]}] [expr {$y + [lindex $box 4]}]]
            set bx [expr {[lindex $rect 0] / $fine}]
            set by [expr {[lindex $rect 1] / $fine}]
            set kept 0
            foreach dx {-1 0 1} {
              foreach dy {-1 0 1} {
                if {[dict exists $near "[expr {$bx + $dx}],[expr {$by + $dy}]"]} {
                  set kept 1
                }
              }
            }
            if {!$kept} {
              continue
            }
            lappend cuts [list {*}$rect supply $net]
            v1_file m2 [list [expr {[lindex $rect 0] - $::v1_bin}] [lindex $rect 1] \
              [expr {[lindex $rect 2] + $::v1_bin}] [lindex $rect 3]]
          }
        }
      }
    }
  }
  return [list $cuts $m2]
}

# end-caps of a cut, left right bottom top: M2 more than 5 nm past the side, along 5 nm of it
proc v1_caps {cut m2} {
  lassign $cut xl yl xh yh
  set reach [expr {$::v1_cap + 1}]
  set caps {0 0 0 0}
  set bx [expr {$xl / $::v1_bin}]
  set by [expr {$yl / $::v1_bin}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {![dict exists $m2 $key]} {
        continue
      }
      foreach rect [dict get $m2 $key] {
        lassign $rect rxl ryl rxh ryh
        set along_y [expr {min($ryh, $yh) - max($ryl, $yl)}]
        set along_x [expr {min($rxh, $xh) - max($rxl, $xl)}]
        if {$along_y >= $::v1_cap && $rxl <= $xl - $reach && $rxh >= $xl} {
          lset caps 0 1
        }
        if {$along_y >= $::v1_cap && $rxh >= $xh + $reach && $rxl <= $xh} {
          lset caps 1 1
        }
        if {$along_x >= $::v1_cap && $ryl <= $yl - $reach && $ryh >= $yl} {
          lset caps 2 1
        }
        if {$along_x >= $::v1_cap && $ryh >= $yh + $reach && $ryl <= $yh} {
          lset caps 3 1
        }
      }
    }
  }
  return $caps
}

# pairs of cuts closer than V1.S.2 allows, not both of one cell and not both of the supply:
# {x y rule cut cut}, x and y the middle
proc v1_conflicts {block} {
  set dbu [$block getDbUnitsPerMicron]
  set ::v1_cap [expr {round(0.005 * $dbu)}]
  set capped [expr {round(0.023 * $dbu)}]
  lassign [v1_shapes $block] cuts m2
  set bins [dict create]
  set index 0
  foreach cut $cuts {
    dict lappend bins [v1_bin [lindex $cut 0] [lindex $cut 1]] $index
    incr index
  }
  set conflicts {}
  set index 0
  foreach a $cuts {
    lassign $a axl ayl axh ayh akind aowner
    set bx [expr {$axl / $::v1_bin}]
    set by [expr {$ayl / $::v1_bin}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
        if {![dict exists $bins $key]} {
          continue
        }
        foreach other [dict get $bins $key] {
          if {$other <= $index} {
            continue
          }
          set b [lindex $cuts $other]
          lassign $b bxl byl bxh byh bkind bowner
          if {$akind ne "wire" && $bkind ne "wire" && ($aowner eq $bowner || ($akind eq "supply" && $bkind eq "supply"))} {
            continue
          }
          set gx [expr {max($bxl - $axh, $axl - $bxh)}]
          set gy [expr {max($byl - $ayh, $ayl - $byh)}]
          if {$gx >= $capped || $gy >= $capped || $gx < 0 || $gy < 0} {
            continue
          }
          set distance [expr {sqrt(max($gx, 0) ** 2 + max($gy, 0) ** 2)}]
          foreach i [list $index $other] cut [list $a $b] {
            if {![info exists caps($i)]} {
              set caps($i) [v1_caps $cut $m2]
            }
          }
          set ca $caps($index)
          set cb $caps($other)
          # facing sides: a's, b's
          set sides {}
          if {$bxl >= $axh} {
            lappend sides {1 0}
          } elseif {$axl >= $bxh} {
            lappend sides {0 1}
          }
          if {$byl >= $ayh} {
            lappend sides {3 2}
          } elseif {$ayl >= $byh} {
            lappend sides {2 3}
          }
          set rule ""
          foreach pair $sides {
            lassign $pair sa sb
            if {$distance < $capped && [lindex $ca $sa] && [lindex $cb $sb]} {
              set rule V1.S.2
            }
          }
          if {$rule ne ""} {
            lappend conflicts [list [expr {($axl + $axh + $bxl + $bxh) / 4}] \
              [expr {($ayl + $ayh + $byl + $byh) / 4}] $rule $a $b]
          }
        }
      }
    }
    incr index
  }
  return $conflicts
}

# the cell of a cut: its own, or the one whose pin the router's via lands on
proc v1_cut_inst {cut} {
  lassign $cut xl yl xh yh kind owner
  if {$kind eq "cell"} {
    return $owner
  }
  if {$kind ne "wire"} {
    return "NULL"
  }
  set x [expr {($xl + $xh) / 2}]
  set y [expr {($yl + $yh) / 2}]
  foreach iterm [$owner getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# 0: fixed or a macro, 1: a cell, 2: a cell that drives a clock net, moved only when the other
# cell of its pair can't be
proc v1_movable {inst} {
  if {$inst eq "NULL" || [$inst getPlacementStatus] ni {PLACED LOCKED} || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 2
    }
  }
  return 1
}

# free sites: inside a row of the cell's height, over no other cell or blockage
proc v1_free {block inst x} {
  set box [$inst getBBox]
  set xh [expr {$x + [$box getDX]}]
  set in_row 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] <= [$box yMin] && [$row_box yMax] >= [$box yMax] &&
        [$row_box xMin] <= $x && [$row_box xMax] >= $xh} {
      set in_row 1
      break
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach other [concat [$block getInsts] [$block getBlockages]] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $xh && [$other_box xMax] > $x &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      return 0
    }
  }
  return 1
}

# Moves one cell of each pair a site or two east or west, the first of the two that is free.
# Returns the moved cells; a pair with neither cell free is written to the report.
proc v1_clear {block conflicts report} {
  set step [[[lindex [$block getRows] 0] getSite] getWidth]
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  foreach conflict $conflicts {
    lassign $conflict x y rule a b
    set where [format "%s at (%.3f, %.3f)" $rule [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set insts {}
    foreach inst [lsort -unique [list [v1_cut_inst $a] [v1_cut_inst $b]]] {
      if {[set rank [v1_movable $inst]]} {
        lappend insts [list $rank $inst]
      }
    }
    set insts [lmap pair [lsort -integer -index 0 $insts] {lindex $pair 1}]
    set done [expr {[lindex $insts 0] in $moved || [lindex $insts 1] in $moved}]
    foreach inst $insts {
      if {$done} {
        continue
      }
      lassign [$inst getLocation] location_x location_y
      set left [[$inst getBBox] xMin]
      foreach sites {1 -1 2 -2} {
        if {[v1_free $block $inst [expr {$left + $sites * $step}]]} {
          $inst setLocation [expr {$location_x + $sites * $step}] $location_y
          lappend moved $inst
          puts $report "$where: [$inst getName] moved $sites sites"
          set done 1
          break
        }
      }
    }
    if {!$done} {
      puts $report "$where: no cell with a free site beside it"
    }
  }
  return $moved
}

# After a route: the cells of the V1 pairs left move and their nets are routed again, three
# times at most. route_detail is the stage's detailed route, 0 for an incremental one. Returns
# the number of pairs left.
proc v1_route {block summary} {
  for {set round 1} {$round <= 3} {incr round} {
    set conflicts [v1_conflicts $block]
    puts $summary "V1 corner conflicts after the route: [llength $conflicts]"
    if {![llength $conflicts]} {
      return 0
    }
    global_route -start_incremental
    set moved [v1_clear $block $conflicts $summary]
    if {![llength $moved]} {
      global_route -end_incremental
      return [llength $conflicts]
    }
    check_placement -verbose
    foreach inst $moved {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_connect
    global_route -end_incremental
    route_detail 0
  }
  set conflicts [v1_conflicts $block]
  puts $summary "V1 corner conflicts after the route: [llength $conflicts]"
  return [llength $conflicts]
}
