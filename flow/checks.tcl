# Flow checks on the placed design

source flow/common.tcl
read_kit
read_views
read_db $::env(FLOW_IN)
set failures {}

# read the constraints and keep what they report
# A name that matches nothing is only a warning to the timer, so the flow stops on it here.
with_output_to_variable sdc_messages {read_sdc $sdc_file}
puts $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|matches no|no match|STA-[0-9]+} $line]} {
    lappend failures "constraint: $line"
  }
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# every endpoint constrained, every clock defined
with_output_to_variable setup_messages {check_setup -verbose}
puts $setup_messages
foreach line [split $setup_messages "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "timing setup: $line"
  }
}
with_output_to_variable unconstrained {report_checks -unconstrained -format end -group_path_count 10}
if {[regexp {unconstrained} $unconstrained]} {
  puts $unconstrained
}

# legal placement of cells and macros
set block [ord::get_db_block]
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

# end on the verdict
foreach failure [lrange $failures 0 40] {
  puts "check failed: $failure"
}
if {[llength $failures]} {
  error "flow checks: [llength $failures] failures"
}
puts "flow checks: constraints, endpoints, macros and supplies pass"
