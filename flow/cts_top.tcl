# Top clock structure ahead of the tree: the trunk's taps and the gates below them

# the top's hold margin, for the repair after the tree
source flow/hold_margin_top.tcl

# the trunk stage has put every clock load of clk but the lanes' gates on the head of the top's tree
set top_net [$block findNet clock_top_net]
if {$top_net eq "NULL"} {
  error "clock tree: the head of the top's tree is missing"
}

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

# arrivals along the trunk, after the tree and its repair
source flow/trunk_report.tcl
proc report_level_clock {} {
  report_trunk cts
}
