# Read-back of a hand-off SDC

# inputs from the environment
set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set sdc $::env(READBACK_SDC)
set netlist $::env(READBACK_NETLIST)
set ::env(FLOW_LEVEL) $level
source flow/settings.tcl
source flow/corners.tcl
puts "readback: $sdc on $netlist, $corner corner"

# standard cells and SRAMs of the corner, the lane by its view of that corner
foreach lib [corner_libs [dict get {slow SS fast FF} $corner]] {
  read_liberty $lib
}
foreach lib $macro_libs {
  if {[string match */rsp_lane_slow.lib $lib]} {
    set lib $::env(READBACK_LANE_VIEW)
  }
  read_liberty $lib
}
puts "readback: libraries read"

# netlist
read_verilog $netlist
link_design $design
puts "readback: linked [llength [get_cells *]] instances"

# constraints, then the timer's own check of them
read_sdc $sdc
puts "readback: constraints read, [llength [all_clocks]] clocks"
check_setup -verbose
puts "readback: done"
