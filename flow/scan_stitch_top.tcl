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
set core [dict get $flops clk]
set core_chains [insert_first_stages [split_chains $core $scan_chains(top)] [first_stages_of $core]]
set management [dict get $flops pclk]
set management_chain [insert_first_stages [list [order_flops $management]] [first_stages_of $management]]
set index 0
foreach chain [concat $core_chains $management_chain] {
  stitch $chain "scan_in\[$index\]" "scan_out\[$index\]"
  incr index
}
