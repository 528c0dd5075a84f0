# Scan swap

source flow/common.tcl
read_kit
open_stage

set db [ord::get_db]
set block [ord::get_db_block]

# the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]

# swap each plain flop for its scan twin under the same name
# The scan input stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(.*)$} $master_name -> kind vt]} {
    continue
  }
  set scan_master [$db findMaster "[dict get $scan_flop_map $kind]_ASAP7_75t_$vt"]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped"

# check that no plain flop is left
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "scan swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

# supplies of the new cells
global_connect

save_stage
