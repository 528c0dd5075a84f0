# Top set-up of the global route stage: hold margin, the trunk's routing rule, estimates that foretell extraction

source flow/hold_margin_top.tcl

# the trunk takes back its routing rule, which the tree stage had exchanged for its estimate rule
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk_estimate"} {
    lappend trunk_nets [$net getName]
  }
}
if {[llength $trunk_nets] != 7} {
  error "route: [llength $trunk_nets] trunk nets under the rule clock_trunk_estimate, 7 expected"
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
puts "route: [llength $trunk_nets] trunk nets back on the rule clock_trunk"

# estimates on the global routes from the extraction rules
# With the wire values alone, the global routes of top-31 gave the lanes' clock pins 275 ps at SS and the
# top's registers 561 ps on average, against 213 and 522 ps once routed and extracted; so hold was repaired
# against lanes 60 ps later than they came. With the rules they read 203 and 518 ps.
use_extraction_rules $platform_dir/rcx_patterns.rules
