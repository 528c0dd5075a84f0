# Estimated parasitics of a placed level

# the placed database and its views
set ::env(FLOW_LEVEL) $::env(MEASURE_LEVEL)
source flow/common.tcl
read_views
read_db $::env(MEASURE_IN)
puts "parasitics: read $::env(MEASURE_IN)"

# wire estimates from the placement
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(MEASURE_OUT)
if {![file exists $::env(MEASURE_OUT)]} {
  error "parasitics: no file written"
}
puts "parasitics: wrote $::env(MEASURE_OUT)"
