# Top outline, lanes, SRAMs and pins

# size the die from the lane's abstract: four lanes and three channels across, the south band below
set lane_master [[ord::get_db] findMaster rsp_lane]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set row_height 0.27
set site_width 0.054
set core_width [expr {$site_width * ceil((4 * $lane_width + 3 * $top_lane_channel) / $site_width)}]
set core_height [expr {$row_height * ceil(($lane_height + $top_band_height) / $row_height)}]
set die_width [expr {$core_width + 2 * $top_core_margin}]
set die_height [expr {$core_height + 2 * $top_core_margin}]
puts [format "floorplan: top die %.2f x %.2f um, lanes %.2f x %.2f um" $die_width $die_height $lane_width $lane_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $top_core_margin $top_core_margin [expr {$die_width - $top_core_margin}] [expr {$die_height - $top_core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_top [um [$core yMax]]
set core_bottom [um [$core yMin]]
set middle [expr {$die_width / 2}]

# find instances by master and name
proc instance_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $master $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# place the four lanes in a row across the north, each snapped so that its pins lie on the top's tracks
# No lane is mirrored: the platform's M3 and M5 tracks start 0.009 and 0.012 um into their pitches, so a
# mirrored lane can have its M3 pins or its M5 pins on the top's tracks, never both.
set macro_halo $top_macro_halo
for {set lane 0} {$lane < 4} {incr lane} {
  set inst [instance_of rsp_lane [format $top_lane_pattern $lane]]
  set x [expr {$core_left + $lane * ($lane_width + $top_lane_channel)}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $lane_height}]] -orientation R0
  set lane_x($lane) [um [[$inst getBBox] xMin]]
}

# directory SRAMs beside the crossbar in the middle, pins facing it
set directory_y [expr {$core_bottom + $top_sram_y}]
set directory0 [instance_of {*}$top_macros(directory0)]
set directory1 [instance_of {*}$top_macros(directory1)]
set directory_width [um [[$directory0 getMaster] getWidth]]
place_macro -macro_name [$directory0 getName] -location [list [expr {$middle - $top_crossbar_width / 2 - $directory_width}] $directory_y] -orientation MY
place_macro -macro_name [$directory1 getName] -location [list [expr {$middle + $top_crossbar_width / 2}] $directory_y] -orientation R0

# staging SRAM west of the directory, by the AXI read pins, pins facing the refill logic east of it
# The refill unit feeds all four lanes, so it stays within half the die of each.
set staging [instance_of {*}$top_macros(staging)]
set staging_width [um [[$staging getMaster] getWidth]]
set staging_x [expr {$middle - $top_crossbar_width / 2 - $directory_width - $top_staging_gap - $staging_width}]
place_macro -macro_name [$staging getName] -location [list $staging_x $directory_y] -orientation MY

# group the ports by interface
proc ports_like {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}
set placed {}
foreach group {apb read write0 ingress clock write1 test} {
  set ports($group) [ports_like $top_pins($group)]
  lappend placed {*}$ports($group)
}

# the top's own chains go with the test controls, each lane's chains under that lane's control pins
for {set lane 0} {$lane < 4} {incr lane} {
  set ports(scan$lane) {}
}
foreach name [ports_like $top_pins(scan)] {
  regexp {\[([0-9]+)\]} $name -> bit
  if {$bit < $top_own_chains} {
    lappend ports(test) $name
  } else {
    lappend ports(scan[expr {($bit - $top_own_chains) / $scan_chains(lane)}]) $name
  }
  lappend placed $name
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "floorplan: port [$bterm getName] belongs to no interface"
  }
}

# place every pin on the south edge
# APB at the west end, write port 0 under the channel of lanes 0 and 1, AXI read under the staging SRAM, ingress
# and clock in the middle, scan and test controls east of them, write port 1 under the channel of lanes 2 and 3.
proc around {center width} {
  format "bottom:%.2f-%.2f" [expr {$center - $width / 2}] [expr {$center + $width / 2}]
}
set channel01 [expr {$lane_x(1) - $top_lane_channel / 2}]
set channel23 [expr {$lane_x(3) - $top_lane_channel / 2}]
set staging_box [$staging getBBox]
set_io_pin_constraint -pin_names $ports(apb) -region [around [expr {$core_left + 15}] 26]
set_io_pin_constraint -pin_names $ports(read) -region [around [expr {([um [$staging_box xMin]] + [um [$staging_box xMax]]) / 2}] 50]
set_io_pin_constraint -pin_names $ports(write0) -region [around $channel01 50]
set_io_pin_constraint -pin_names $ports(ingress) -region [around $middle 110]
set_io_pin_constraint -pin_names $ports(write1) -region [around $channel23 50]
set_io_pin_constraint -pin_names $ports(test) -region [around [expr {$middle + 80}] 40]
for {set lane 0} {$lane < 4} {incr lane} {
  set fraction [expr {$lane % 2 ? 1.0 - $lane_control_position : $lane_control_position}]
  set_io_pin_constraint -pin_names $ports(scan$lane) -region [around [expr {$lane_x($lane) + $fraction * $lane_width}] 6]
}

# put the clock and reset in the middle of the ingress pins, beside the clock control, on M5 tracks
set m5_offset 0.012
set m5_pitch 0.048
set offset 0.0
foreach name $ports(clock) {
  set x [expr {$m5_offset + $m5_pitch * round(($middle + $offset - $m5_offset) / $m5_pitch)}]
  place_pin -pin_name $name -layer M5 -location [list $x 0.2] -pin_size {0.024 0.4}
  set offset [expr {$offset + 0.96}]
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
