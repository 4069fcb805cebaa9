source $::env(FLOW_DIR)/setup.tcl
read_db $build/2_floorplan.odb
design_settings
read_sdc $sdc_file
# scan_en stays held and unbuffered until placement repair, so that every SE pin is still on
# the port's own net when the chains are checked
set_dont_touch [get_nets scan_en]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_macro_extension 2

# Pins follow the cells: a first spread without them, then the pins, then timing- and
# routability-driven placement. At a density of 0.60 the south band was packed full and
# overflowed in global routing while the outer strips stayed empty, so the cells are spread
# to 0.50, near the average that the tree and hold buffers bring.
set density 0.50
global_placement -skip_io -density $density
# the floorplan's pin constraints are kept in the database
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
global_placement -timing_driven -routability_driven -density $density

source $::env(FLOW_DIR)/scan_stitch.tcl

# buffers from timing-driven placement need their supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Legalization stalled with the partial blockages in place, so they are soft from here on and
# the tree stage pads the cells inside them instead.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

write_db $build/3_place.odb
