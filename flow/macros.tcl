set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]

set macro_halo 2.0
set north_strip 10.0

# macros by master and instance path
set data_banks {}
set tags {}
set queues {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {
      if {![regexp {data_bank\\?\[([0-9]+)\\?\]} $name -> bank]} {
        error "data SRAM $name has no bank index"
      }
      dict set data_banks $bank $inst
    }
    fakeram7_128x64 {
      if {![regexp {ways(01|23)} $name -> ways]} {
        error "tag SRAM $name has no way pair"
      }
      dict set tags $ways $inst
    }
    fakeregfile_128x64 {
      if {![regexp {lanes\\?\[([0-9]+)\\?\]} $name -> lane]} {
        error "queue SRAM $name has no lane index"
      }
      dict set queues $lane $inst
    }
  }
}
set lanes [dict size $queues]
if {[dict size $data_banks] != 8 || [dict size $tags] != 2 || $lanes < 6 || $lanes > 10} {
  error "expected 8 data, 2 tag and 6 to 10 queue SRAMs, found [dict size $data_banks], [dict size $tags], $lanes"
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place {inst x y orientation} {
  global macro_halo
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Data SRAMs: two rows of four in the north band, each pair facing a vertical pin channel.
# The outer SRAMs stand 14 um in from the core edge and the inner ones a halo apart, so that
# the two pin channels take the rest of the width (about 36 um).
lassign [master_size [dict get $data_banks 0]] data_width data_height
set outer_strip 14.0
set inner_gap [expr {2 * $macro_halo}]
set channel [expr {($core_width - 4 * $data_width - 2 * $outer_strip - $inner_gap) / 2}]
set upper_row [expr {$core_top - $north_strip - $data_height}]
set lower_row [expr {$upper_row - 2 * $macro_halo - $data_height}]
set channels {}
foreach {row y} [list 0 $upper_row 1 $lower_row] {
  foreach pair {0 1} {
    set x [expr {$core_left + $outer_strip + $pair * (2 * $data_width + $channel + $inner_gap)}]
    set bank [expr {4 * $row + 2 * $pair}]
    place [dict get $data_banks $bank] $x $y MY
    place [dict get $data_banks [expr {$bank + 1}]] [expr {$x + $data_width + $channel}] $y R0
    if {$row == 0} {
      lappend channels [expr {$x + $data_width}]
    }
  }
}
puts [format "macros: data SRAM pin channels %.2f um wide" $channel]

# Partial placement blockages over the pin channels, their south mouths and the seam between
# the rows. They hold logic to 45%, so that the read and write data keep their routing.
set density_limit 45.0
set mouth 6.0
set blockages {}
foreach x $channels {
  lappend blockages [list [expr {$x + $macro_halo}] [expr {$lower_row - $mouth}] \
    [expr {$x + $channel - $macro_halo}] [expr {$upper_row + $data_height + $macro_halo}]]
}
lappend blockages [list [expr {$core_left + $outer_strip - $macro_halo}] [expr {$lower_row + $data_height - $macro_halo}] \
  [expr {$core_right - $outer_strip + $macro_halo}] [expr {$upper_row + $macro_halo}]]
foreach box $blockages {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setMaxDensity $density_limit
}

# Tag SRAMs: in the centre below the data SRAMs, facing each other. Four full rows stay
# between them and the data SRAMs' halo, because a rail that ended between the tags right
# under that halo was reached by no strap.
lassign [master_size [dict get $tags 01]] tag_width tag_height
set centre [expr {$core_left + $core_width / 2}]
set tag_row [expr {$lower_row - 2 * $macro_halo - 4 * 0.27 - $tag_height}]
set tag_channel 20.0
place [dict get $tags 01] [expr {$centre - $tag_channel / 2 - $tag_width}] $tag_row MY
place [dict get $tags 23] [expr {$centre + $tag_channel / 2}] $tag_row R0

# lane queues: one column a lane in the south band, lane 0 west, pins facing the lane
# (their margin is the old gap between the data pairs)
set queue_margin 21.2
set lane_pitch [expr {($core_width - 2 * $queue_margin) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x [expr {$core_left + $queue_margin + $lane * $lane_pitch}]
  place [dict get $queues $lane] $x $core_bottom MY
}
