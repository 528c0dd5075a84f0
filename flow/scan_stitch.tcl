# Scan stitch by location

source flow/common.tcl
read_kit
open_stage

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the net on a pin, made if the pin has none
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# collect the scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_source [$inst findITerm CLK]]
    dict lappend flops $clock $inst
  }
}
dict for {clock members} $flops {
  puts "scan stitch: [llength $members] flops on $clock"
}

# order a group of flops along a U: north on its west half, south on its east half
# Rows of 2 um are snaked so that neighbours in a row stay neighbours in the chain.
proc order_flops {members} {
  global dbu
  set xs [lsort -integer [lmap inst $members {lindex [$inst getLocation] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set band [expr {$y / (2 * $dbu)}]
    if {$x < $middle} {
      set key [expr {$band % 2 ? -$x : $x}]
      lappend west [list $band $key $inst]
    } else {
      set key [expr {$band % 2 ? $x : -$x}]
      lappend east [list [expr {-$band}] $key $inst]
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $west]] {
    lappend ordered [lindex $item 2]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $east]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# split a clock's flops into chains by strips from west to east
proc split_chains {members count} {
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $members]
  set chains {}
  set size [expr {([llength $sorted] + $count - 1) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lappend chains [order_flops [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]]
  }
  return $chains
}

# link a chain from its scan input port to its scan output port
proc stitch {chain scan_in scan_out} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm $scan_in] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN]]
  }

  # drop the tie cell that held the output low
  set output [$block findBTerm $scan_out]
  set old [$output getNet]
  foreach iterm [$old getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  $output disconnect
  odb::dbNet_destroy $old
  $output connect $previous
  puts "scan stitch: $scan_in to $scan_out through [llength $chain] flops"
}

# stitch the level's chains
source flow/scan_stitch_$level.tcl

# check that every scan input is driven
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan stitch: [$inst getName] is in no chain"
  }
}

save_stage
