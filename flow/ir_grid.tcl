# Grid sizing run of the top: static drop with the bumps as feed points

source flow/common.tcl
read_kit
read_views
read_db $::env(FLOW_IN)
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set out [file dirname $::env(FLOW_OUT)]

# sheet resistance of each layer: the platform's wire values at minimum width, M8 and M9 as M7
set tech [ord::get_db_tech]
set values [open $platform_dir/setRC.tcl]
foreach line [split [read $values] "\n"] {
  if {[regexp {set_layer_rc -layer (M\d) -resistance (\S+)} $line -> name per_um]} {
    set layer [$tech findLayer $name]
    set sheet($name) [expr {$per_um * 1000.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
  } elseif {[regexp {set_layer_rc -via (V\d) -resistance (\S+)} $line -> name ohms]} {
    set sheet($name) [expr {$ohms * 1000.0}]
  }
}
close $values
set sheet(M8) $sheet(M7)
set sheet(M9) $sheet(M7)
set sheet(V7) $sheet(V6)
set sheet(V8) $sheet(V6)
foreach name [lsort [array names sheet]] {
  [$tech findLayer $name] setResistance $sheet($name)
}
puts "ir grid: ohms a square or a cut: [join [lmap name [lsort [array names sheet]] {format %s=%.3f $name $sheet($name)}] {, }]"

# power: the cells' from the timer at its default activity, each lane its sign-off figure
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsp_lane"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(IR_LANE_WATTS)
  }
}

# feed points: the bump file's points on M9
proc read_points {path net} {
  set text [read [set handle [open $path]]]
  close $handle
  if {![regexp "sources\\.$net = \\\[(.*?)\n\\\]" $text -> body]} {
    error "ir grid: no points of $net in $path"
  }
  return [regexp -all -inline {\-?[\d.]+, \-?[\d.]+} $body]
}

# each net alone: its pins become wires, and the points become its only pin
set dbu [$tech getDbUnitsPerMicron]
set m9 [$tech findLayer M9]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  set count 0
  foreach point [read_points $::env(IR_POINTS) $name] {
    lassign [split [string map {{ } {}} $point] ,] x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin $m9 [expr {$x - 100}] [expr {$y - 100}] [expr {$x + 100}] [expr {$y + 100}]
    incr count
  }
  $pin setPlacementStatus FIRM
  puts "ir grid: $name fed at $count points"
}

# solve each net
foreach name {VDD VSS} {
  set_pdnsim_net_voltage -net $name -voltage [expr {$name eq "VDD" ? 0.7 : 0.0}]
}
foreach name {VDD VSS} {
  analyze_power_grid -net $name -voltage_file $out/ir_$name.csv
}
