# Top chains: four on the core clock, one on the APB clock
# The lanes' chains pass through the top's ports straight to the lanes, as the RTL wires them.

# set a domain's synchronizer first stages apart, keyed by their second stage
proc first_stages_of {members} {
  set first_stages {}
  foreach inst $members {
    if {[string match *first_stage* [$inst getName]]} {
      dict set first_stages [string map {first_stage second_stage} [$inst getName]] $inst
    }
  }
  return $first_stages
}

# put each first stage right ahead of its second stage, so that no chain ends on a first stage
proc insert_first_stages {chains first_stages} {
  set result {}
  foreach chain $chains {
    set ordered {}
    foreach inst $chain {
      if {[string match *first_stage* [$inst getName]]} {
        continue
      }
      if {[dict exists $first_stages [$inst getName]]} {
        lappend ordered [dict get $first_stages [$inst getName]]
        dict unset first_stages [$inst getName]
      }
      lappend ordered $inst
    }
    lappend result $ordered
  }
  if {[dict size $first_stages]} {
    error "scan stitch: first stages without their second: [dict keys $first_stages]"
  }
  return $result
}

foreach clock [dict keys $flops] {
  if {$clock ni {clk pclk}} {
    error "scan stitch: top flops on clock $clock"
  }
}
# order the core flops branch by branch of the clock: the flops behind one clock gate follow each other, so that
# a chain crosses from one gated branch to another only where a branch ends
# A shift from a flop on one branch to a flop on another sees the on-chip variation of both branches below the
# point where they part, which by location alone happened at most links and cost each a hold buffer.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}
proc order_by_branch {members} {
  global dbu
  set branches {}
  foreach inst $members {
    dict lappend branches [clock_branch $inst] $inst
  }
  set keyed {}
  dict for {branch group} $branches {
    set sum 0
    foreach inst $group {
      incr sum [lindex [$inst getLocation] 0]
    }
    lappend keyed [list [expr {$sum / [llength $group]}] $branch]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    set ordered [concat $ordered [order_flops [dict get $branches [lindex $item 1]]]]
  }
  puts "scan stitch: [llength $members] core flops on [dict size $branches] clock branches"
  return $ordered
}
proc split_ordered {ordered count} {
  set chains {}
  set size [expr {([llength $ordered] + $count - 1) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lappend chains [lrange $ordered [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
  }
  return $chains
}
set core [dict get $flops clk]
set core_chains [insert_first_stages [split_ordered [order_by_branch $core] $scan_chains(top)] [first_stages_of $core]]
set management [dict get $flops pclk]
set management_chain [insert_first_stages [list [order_flops $management]] [first_stages_of $management]]
set index 0
foreach chain [concat $core_chains $management_chain] {
  stitch $chain "scan_in\[$index\]" "scan_out\[$index\]"
  incr index
}
