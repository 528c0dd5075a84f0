# Layout tool hooks

# The layout scripts call these names; the router's own commands behind them stand only here.

# extraction rules of the platform
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# parasitics of the routed wires, for timing
proc extract_for_timing {} {
  extract_parasitics -for_timing
}

# opens and shorts of the routed wires
proc count_wiring_faults {} {
  return [check_wiring]
}

# setup and hold repair on the routed design, rerouted after each round
proc repair_on_routes {rounds setup_margin hold_margin} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin
}

# routing layers that given nets keep to, for the routers and the repairs
proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
