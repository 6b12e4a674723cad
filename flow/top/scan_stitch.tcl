# chains stitched by location after global placement; the kit's scan flop has only QN, so each chain inverts

source $::env(TOP_ROOT)/flow/common/checks.tcl
source $::env(TOP_ROOT)/flow/common/scan_stitch.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set buffer [$db findMaster $::env(SCAN_PORT_BUFFER)]

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# greedy nearest-neighbour order from a start point
proc chain_order {flops x y} {
  set left [lmap flop $flops { list $flop {*}[centre $flop] }]
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $left $best] flop x y
    lappend order $flop
    set left [lreplace $left $best $best]
  }
  return $order
}

# scan flops by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    utl::error FLW 911 "no clock port found behind scan flop [$inst getName]"
  }
  dict lappend domains $source $inst
}

set chains [dict create]
set chain 0
foreach clock $::env(TOP_SCAN_CHAINS) {
  dict lappend chains $clock $chain
  incr chain
}
foreach clock [dict keys $domains] {
  if {![dict exists $chains $clock]} {
    utl::error FLW 912 "[llength [dict get $domains $clock]] scan flops on $clock, which has no chain"
  }
}

# port buffers stand in the spine just inside the south channel, since the channel itself has no rows
set spine_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lde_slice"} {
    set box [$inst getBBox]
    if {[$box yMin] == [[$block getDieArea] yMin]} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    }
  }
}
set buffer_row [expr {$spine_bottom + round(4 * [$block getDbUnitsPerMicron])}]

# bands of equal count from west to east, one chain each
dict for {clock indexes} $chains {
  if {![dict exists $domains $clock]} {
    utl::error FLW 913 "no scan flops on $clock"
  }
  set flops [lsort -integer -index 1 [lmap flop [dict get $domains $clock] { list $flop {*}[centre $flop] }]]
  set total [llength $flops]
  set bands [llength $indexes]
  set band 0
  foreach chain $indexes {
    set first [expr {$band * $total / $bands}]
    set last [expr {($band + 1) * $total / $bands - 1}]
    incr band

    set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set insts [chain_order [lmap flop [lrange $flops $first $last] { lindex $flop 0 }] [$pin_box xMin] $buffer_row]
    stitch_chain $chain $insts $buffer $buffer_row scan_chain_${chain}_in

    puts "scan chain $chain on $clock: [llength $insts] flops, [[lindex $insts 0] getName] to [[lindex $insts end] getName]"
  }
}

check_supply 0
check_constraints_complete
