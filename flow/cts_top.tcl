# Top clock structure ahead of the tree: the trunk's taps and the gates below them

# the top's hold margin, for the repair after the tree
source flow/hold_margin_top.tcl

# the trunk stage has put every clock load of clk but the lanes' gates on the head of the top's tree
set top_net [$block findNet clock_top_net]
if {$top_net eq "NULL"} {
  error "clock tree: the head of the top's tree is missing"
}

# price the trunk as it will be routed, for the tree builder and the repairs after it
# Read back from the database, the trunk's rule no longer sets its estimate, and the trunk is priced as a plain
# clock wire: on top-31's trunk the lanes' clock pins read 290 ps at SS so, against 213 ps on the routed and
# extracted trunk, and the builder clocked the top's registers 77 ps after the lanes'. A trunk whose rule is
# made in the session is priced by the layers of that rule. At 0.08 um on M6 and M7 the lanes' pins read
# 215.5 ps, within 3 ps of the extracted trunk; at the routing rule's 0.16 um they read 190 ps. The estimate
# rule changes widths alone; the trunk takes back its routing rule before global routing
# (flow/global_route_top.tcl).
set trunk_estimate_width 0.08
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_nets [$net getName]
  }
}
if {[llength $trunk_nets] != 7} {
  error "clock tree: [llength $trunk_nets] trunk nets under the rule clock_trunk, 7 expected"
}
create_ndr -name clock_trunk_estimate -width "$trunk_layers $trunk_estimate_width" -spacing "$trunk_layers $trunk_spacing"
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk_estimate -net $net
}
puts "clock tree: [llength $trunk_nets] trunk nets priced at $trunk_estimate_width um on $trunk_layers"

# The enable flops of the root gates stay on the register tree. Clocked beside their gates, ahead of the
# tree, they lost the tree's insertion delay on the logic that feeds them from the lanes' status outputs
# (91 ps short at global route with the gates 240 ps into the tree); on the tree they launch with the other
# registers, and the gate's own latch holds the enable steady while the clock is high.

# The tree builder builds the top's tree from the clock pin's net, through the trunk, whose cells and nets it
# keeps, and balances every branch of the top, gated ones included, against the lanes behind the trunk.

# join the tree's own root buffer to the trunk in place of the head
# The builder puts a root buffer of its own behind the head, which doubled the first level of the top's tree
# (41 ps at SS on the routed top).
proc after_tree {} {
  join_head
  balance_lanes
}
proc join_head {} {
  global block top_net
  set head [$block findInst clock_top_head]
  set feed [[$head findITerm A] getNet]
  set loads [lmap iterm [$top_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[llength $loads] != 1} {
    puts "clock tree: the head of the top's tree drives [llength $loads] cells, and stays"
    return
  }
  set root [lindex $loads 0]
  unset_dont_touch [get_nets [$feed getName]]
  unset_dont_touch [get_cells clock_top_head]
  $root disconnect
  [$head findITerm A] disconnect
  odb::dbInst_destroy $head
  odb::dbNet_destroy $top_net
  $root connect $feed
  set_dont_touch [get_nets [$feed getName]]
  puts "clock tree: [[$root getInst] getName] joined to [$feed getName] in place of the head"
}

# delay each lane's clock to the top's registers
# The tree builder cannot slow the lanes' branches, which the trunk holds, and builds the top's tree no
# shorter than its spread needs: on the first layout with the trunk priced as routed (top-32) the lanes'
# registers stood at 446 ps at SS against the top's 524 ps mean. Flat timing then counts the port budgets from
# a mean that the lanes' registers pull early, and every path from a lane into the top needs hold cells for
# the difference. Each lane's pin therefore gets a chain of clock buffers behind its root gate, one at a time,
# until its registers stand within half a buffer of the top's mean at SS. The chain is made of the tree's own
# cells, so it follows the corners as the top's tree does.
set lane_delay_cell BUFx4_ASAP7_75t_L
set lane_delay_limit 12
proc top_register_mean {} {
  set values [lindex [top_register_arrivals] 0]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
proc balance_lanes {} {
  global block lane_delay_cell lane_delay_limit
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set target [top_register_mean]
  set insertion [lane_view_insertion slow max_clock_tree_path]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach pin [lsort [lmap pin [get_pins u_lane*/clk] {get_full_name $pin}]] {
    set lane [lindex [split $pin /] 0]
    set start [expr {[get_property [get_pins $pin] arrival_max_rise] + $insertion}]
    set arrival $start
    set step 0
    set count 0
    lassign [[$block findInst $lane] getLocation] x y
    set gate_x 0
    set gate_y 0
    foreach iterm [[[[$block findInst $lane] findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] gate_x gate_y
      }
    }
    while {$arrival + $step / 2 < $target} {
      if {$count == $lane_delay_limit} {
        error "clock tree: $lane's registers at [format %.1f $arrival] ps after $count delay buffers, the top's at [format %.1f $target] ps"
      }
      insert_buffer -buffer_cell $lane_delay_cell -load_pins $pin \
        -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
        -buffer_name ${lane}_clock_delay -net_name ${lane}_clock_delay
      incr count
      estimate_parasitics -placement
      set next [expr {[get_property [get_pins $pin] arrival_max_rise] + $insertion}]
      set step [expr {$next - $arrival}]
      set arrival $next
    }
    puts [format "clock tree: %s registers from %.1f to %.1f ps at SS by %d delay buffers, the top's at %.1f ps" \
      $lane $start $arrival $count $target]
  }
  detailed_placement
}

# arrivals along the trunk, after the tree and its repair
source flow/trunk_report.tcl
proc report_level_clock {} {
  report_trunk cts
}
