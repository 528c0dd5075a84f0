# Power of the top and its lanes over one bench window

# inputs from the environment
set load $::env(POWER_LOAD)
set top_netlist $::env(POWER_TOP_NETLIST)
set lane_netlist $::env(POWER_LANE_NETLIST)
set top_spef $::env(POWER_TOP_SPEF)
set lane_spef $::env(POWER_LANE_SPEF)
set vcd $::env(POWER_VCD)
set begin_ps $::env(POWER_BEGIN_PS)
set end_ps $::env(POWER_END_PS)
set clocks $::env(POWER_CLOCKS)
set out $::env(POWER_OUT)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
puts "power: $load, window $begin_ps to $end_ps ps"

# typical standard cells, then the SRAMs
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# one file a group and threshold voltage, the earliest by date where the kit holds two
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram7_256x34 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# netlists of both levels
read_verilog $lane_netlist
read_verilog $top_netlist
link_design rsp_top
puts "power: linked"

# parasitics of the top and of each lane copy
if {$top_spef ne "none"} {
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
  puts "power: parasitics read"
}

# functional constraints for the clocks, loads and drivers
set ::env(SIGNOFF_MODE) func
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc constraints/rsp_top.sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# activity of the window
read_vcd -scope rsp_tb/dut -begin_time $begin_ps -end_time $end_ps -nets $vcd
with_output_to_variable annotation {report_activity_annotation}
set file [open $out/annotation.txt w]
puts $file $annotation
close $file
puts "power: activity read"

# design power by group
with_output_to_variable text {report_power -format json -digits 6}
set file [open $out/design.json w]
puts $file $text
close $file

# power of every leaf cell
set cells {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    lappend cells $cell
  }
}
puts "power: [llength $cells] leaf cells"
with_output_to_variable text {report_power -instances $cells -format json -digits 9}
set file [open $out/instances.json w]
puts $file $text
close $file

# flip-flops by the clock gate in front of them
# Walks the clock from the core clock port through buffers and inverters, and names the gate that each register
# stands behind, or none for a register on the free-running clock.
set block [ord::get_db_block]
set file [open $out/registers.txt w]
set pending {}
foreach port {clk pclk} {
  lappend pending [list [[$block findBTerm $port] getNet] none]
}
set seen {}
while {[llength $pending]} {
  lassign [lindex $pending 0] net gate
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set output [$inst findITerm GCLK]
      set chain [expr {$gate eq "none" ? [$inst getName] : "$gate>[$inst getName]"}]
      lappend pending [list [$output getNet] $chain]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [$inst findITerm Y]
      lappend pending [list [$output getNet] $gate]
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
      puts $file "register [$inst getName] $gate"
    } elseif {[regexp {^fake} $master]} {
      puts $file "sram [$inst getName] $gate"
    } else {
      puts $file "other [$inst getName] $gate [$iterm getName]"
    }
  }
}
close $file

# root gates, the clock network ahead of them and the top's hold buffers
# Each section ends with a count line, so that a reader can tell a cut file from an empty section.
set file [open $out/structure.txt w]

# write the clk port's net, whose power the timer leaves out since no cell drives it
set clock_net [get_nets clk]
set library [lindex [get_libs *] 0]
set voltage [sta::OperatingConditions_voltage [sta::LibertyLibrary_default_operating_conditions $library]]
set capacitance [sta::Net_capacitance $clock_net [sta::cmd_corner] max]
set period [sta::time_ui_sta [get_property [get_clocks clk] period]]
puts $file "port clk $capacitance $voltage $period"

# walk back from a net through buffers and inverters, giving the cells passed and the driver
proc walk_back {net} {
  set passed {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports] == 1} {
        return [list $passed "port:[[lindex $ports 0] getName]"]
      }
      return [list $passed none]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return [list $passed [$driver getName]]
    }
    lappend passed $driver
    set net [[$driver findITerm A] getNet]
  }
}

# find the root gates: clock gates whose enable comes from a register of the clock control
set roots 0
set trunk {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICG} $master]} {
    continue
  }
  set register [lindex [walk_back [[$inst findITerm ENA] getNet]] 1]
  if {![string match u_clock_ctrl.* $register]} {
    continue
  }
  if {![regexp {^(SDF|DFF)} [[[$block findInst $register] getMaster] getName]]} {
    continue
  }
  lassign [walk_back [[$inst findITerm CLK] getNet]] passed source
  puts $file "root [$inst getName] $master $register $source"
  incr roots
  foreach buffer $passed {
    dict set trunk [$buffer getName] [[$buffer getMaster] getName]
  }
}
puts $file "end root $roots"

# list the buffers and inverters between the clk port and the root gates
dict for {name master} $trunk {
  puts $file "trunk $name $master"
}
puts $file "end trunk [dict size $trunk]"

# list every buffer and inverter of clk ahead of any gate
set ungated {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      continue
    }
    if {![dict exists $ungated [$inst getName]]} {
      dict set ungated [$inst getName] $master
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
dict for {name master} $ungated {
  puts $file "ungated $name $master"
}
puts $file "end ungated [dict size $ungated]"

# list the top's hold buffers: cells named hold and the delay cells
set holds {}
foreach cell [concat [get_cells -quiet hold*] [get_cells -quiet -filter "ref_name =~ HB*xp67*" *]] {
  dict set holds [get_full_name $cell] [get_property $cell ref_name]
}
dict for {name master} $holds {
  puts $file "hold $name $master"
}
puts $file "end hold [dict size $holds]"
close $file
puts "power: $roots root gates, [dict size $trunk] cells ahead of them, [dict size $holds] hold buffers in the top"
puts "power: done"
