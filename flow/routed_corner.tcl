# Read a routed level at one corner: the kit's cells of that corner, the lane by its view of the same
# corner, the final database and its SPEF. Sets ::corner_name (slow or fast) from FLOW_CORNER (SS or FF).

proc read_routed_corner {} {
  global macro_libs
  set corner $::env(FLOW_CORNER)
  set ::corner_name [dict get {SS slow FF fast} $corner]
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  foreach lib $macro_libs {
    read_liberty [string map [list rsp_lane_slow.lib rsp_lane_$::corner_name.lib] $lib]
  }
  read_db $::env(FLOW_IN)
  read_spef [file dirname $::env(FLOW_IN)]/final_$::corner_name.spef
}
