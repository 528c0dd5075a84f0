# Top chains: four on the core clock, one on the APB clock
# The lanes' chains pass through the top's ports straight to the lanes, as the RTL wires them.

# keep each synchronizer's first stage right ahead of its second, so that no chain ends on a first stage
proc keep_synchronizers {chain} {
  set first_stages {}
  set rest {}
  foreach inst $chain {
    if {[string match *first_stage* [$inst getName]]} {
      dict set first_stages [string map {first_stage second_stage} [$inst getName]] $inst
    } else {
      lappend rest $inst
    }
  }
  set ordered {}
  foreach inst $rest {
    if {[dict exists $first_stages [$inst getName]]} {
      lappend ordered [dict get $first_stages [$inst getName]]
      dict unset first_stages [$inst getName]
    }
    lappend ordered $inst
  }
  if {[dict size $first_stages]} {
    error "scan stitch: first stages without their second: [dict keys $first_stages]"
  }
  return $ordered
}

foreach clock [dict keys $flops] {
  if {$clock ni {clk pclk}} {
    error "scan stitch: top flops on clock $clock"
  }
}
set index 0
foreach chain [split_chains [dict get $flops clk] $scan_chains(top)] {
  stitch [keep_synchronizers $chain] "scan_in\[$index\]" "scan_out\[$index\]"
  incr index
}
stitch [keep_synchronizers [order_flops [dict get $flops pclk]]] "scan_in\[$index\]" "scan_out\[$index\]"
