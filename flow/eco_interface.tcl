set corners [list $::env(INTERFACE_CORNER)]
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(INTERFACE_DB)
design_settings
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(INTERFACE_SPEF)

# worst slack of the moved and tightened paths, and of the whole design
set file [open $::env(INTERFACE_OUT) w]
set groups [list "C outputs" [list -to [get_ports {c_valid c_data*}]] \
  "c_ready" [list -from [get_ports c_ready]] \
  "R inputs" [list -from [get_ports -filter "direction == input" m_axi_r*]] \
  "rready" [list -to [get_ports m_axi_rready]] \
  "design" {}]
foreach {name selection} $groups {
  foreach side {max min} {
    set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    set end [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] endpoint]] : ""}]
    puts $file [format "%-9s %-3s %s WNS %s ps %s" $name $::env(INTERFACE_CORNER) \
      [expr {$side eq "max" ? "setup" : "hold "}] $slack $end]
    # the handshakes keep the base's budget; their setup slack at the interface's wider one
    if {$side eq "max" && $name in {c_ready rready} && $slack ne "none"} {
      puts $file [format "%-9s %-3s setup WNS %.1f ps at the interface's ECO budget, 125 ps more" \
        $name $::env(INTERFACE_CORNER) [expr {$slack - 125.0}]]
    }
  }
}
close $file
