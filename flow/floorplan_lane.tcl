# Lane outline, macros and pins

# size the core from the netlist
set grown_cells [expr {($cell_area + $scan_growth) * (1.0 + $lane_repair_growth)}]
set core_area [expr {($grown_cells + $macro_area) / $lane_utilization}]
set row_height 0.27
set site_width 0.054
set core_height [expr {$row_height * round(sqrt($core_area / $lane_aspect) / $row_height)}]
set core_width [expr {$site_width * round($core_height * $lane_aspect / $site_width)}]
if {[info exists ::env(LANE_CORE)] && [llength $::env(LANE_CORE)] == 2} {
  lassign $::env(LANE_CORE) core_width core_height
  set core_height [expr {$row_height * round($core_height / $row_height)}]
  set core_width [expr {$site_width * round($core_width / $site_width)}]
}
set die_width [expr {$core_width + 2 * $lane_core_margin}]
set die_height [expr {$core_height + 2 * $lane_core_margin}]
puts [format "floorplan: lane core %.2f x %.2f um for %.0f um2 of grown cells" $core_width $core_height $grown_cells]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $lane_core_margin $lane_core_margin [expr {$die_width - $lane_core_margin}] [expr {$die_height - $lane_core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# find the macros by their masters
proc macro_of {role} {
  global lane_macros
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match [lindex $lane_macros($role) 0] [[$inst getMaster] getName]]} {
      foreach pattern [lrange $lane_macros($role) 1 end] {
        if {[string match $pattern [$inst getName]]} {
          lappend found $inst
          break
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: the $role SRAM matches [llength $found] macros"
  }
  return [lindex $found 0]
}
set lengths [macro_of lengths]
set cursor [macro_of cursor]
set address_even [macro_of address_even]
set address_odd [macro_of address_odd]
set residue [macro_of residue]

# lay the macro band along the north edge, header side west, residue east
# Each pair of pin edges faces one channel that opens south: a mirrored macro has its pins on the east.
set macro_halo $lane_macro_halo
set core_top [um [[$block getCoreArea] yMax]]
set x $lane_core_margin
set band {}
foreach {inst orient gap} [list \
  $lengths MY $lane_channel \
  $cursor R0 0 \
  $address_even MY $lane_channel \
  $address_odd R0 0 \
  $residue MY 0] {
  set width [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $height}]] -orientation $orient

  # step down where snapping to the pin tracks lifted the macro out of the core
  set y [expr {$core_top - $height}]
  while {[[$inst getBBox] yMax] > [[$block getCoreArea] yMax]} {
    set y [expr {$y - 0.048}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
  lappend band [list $inst $x [expr {$x + $width}] [expr {$core_top - $height}]]
  set x [expr {$x + $width + $gap}]
}
puts [format "floorplan: macro band ends at x = %.2f of %.2f" $x [expr {$lane_core_margin + $core_width}]]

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
set inbound_ports [ports_like $lane_pins(inbound)]
set refill_ports [ports_like $lane_pins(refill)]
set write_ports [ports_like $lane_pins(write)]
set status_ports [ports_like $lane_pins(status)]
set control_ports [ports_like $lane_pins(control)]
set placed [concat $inbound_ports $refill_ports $write_ports $status_ports $control_ports]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "floorplan: port [$bterm getName] belongs to no interface"
  }
}

# place every pin on the south edge: refill west, status and control, inbound in the middle, writes east
proc stretch {from to} {
  global die_width
  format "bottom:%.2f-%.2f" [expr {$from * $die_width}] [expr {$to * $die_width}]
}
set_io_pin_constraint -pin_names $refill_ports -region [stretch 0.02 0.22]
set_io_pin_constraint -pin_names $status_ports -region [stretch 0.22 0.26]
set_io_pin_constraint -pin_names $control_ports -region [stretch 0.26 0.30]
set_io_pin_constraint -pin_names $inbound_ports -region [stretch 0.30 0.62]
set_io_pin_constraint -pin_names $write_ports -region [stretch 0.62 0.98]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
