# Floorplan

source flow/common.tcl

# read the netlist
read_kit
read_views
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# area of a master in square microns
proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# microns of a database distance
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# count the netlist's area
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(.*)$} [$master getName] -> kind vt]} {
    set scan_master [[ord::get_db] findMaster "[dict get $scan_flop_map $kind]_ASAP7_75t_$vt"]
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
    incr flop_count
  }
}
puts [format "floorplan: %d cells of %.0f um2, %d flops adding %.0f um2 by scan, macros %.0f um2" \
  [llength [$block getInsts]] $cell_area $flop_count $scan_growth $macro_area]

# outline and macros of the level
source flow/floorplan_$level.tcl

# taps, with no rows left in the channels between macros
tapcell -row_min_width $row_min_width -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y [expr {2 * $macro_halo}]

save_stage
