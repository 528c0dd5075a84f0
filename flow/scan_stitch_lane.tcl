# Lane chains: four on the core clock

if {[dict keys $flops] ne {clk}} {
  error "scan stitch: lane flops on clocks [dict keys $flops]"
}
set index 0
foreach chain [split_chains [dict get $flops clk] $scan_chains(lane)] {
  stitch $chain "scan_in\[$index\]" "scan_out\[$index\]"
  incr index
}
