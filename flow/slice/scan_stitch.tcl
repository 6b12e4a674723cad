# eight chains stitched by location after global placement; the kit's scan flip-flop has only QN, so each chain inverts

source $::env(SLICE_ROOT)/flow/common/checks.tcl
source $::env(SLICE_ROOT)/flow/common/scan_stitch.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set buffer [$db findMaster $::env(SCAN_PORT_BUFFER)]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[centre $inst] $inst]
  }
}
if {[llength $flops] < $chains} {
  utl::error FLW 903 "only [llength $flops] scan flip-flops for $chains chains"
}

# bands of equal count from west to east; in each, up the west half and down the east half, in rows of 2.16 um
set bin [expr {round(2.16 * $dbu)}]
proc snake {flops upward bin} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $bin}] $flop
  }
  set order {}
  set turn 0
  foreach row [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
    set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 0 [dict get $rows $row]]
    incr turn
  }
  return $order
}

# loads on a flop's output before the scan path is added
proc tail_load {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set order [concat [snake [lrange $band 0 [expr {$half - 1}]] 1 $bin] [snake [lrange $band $half end] 0 $bin]]
  set insts [lmap flop $order { lindex $flop 2 }]

  # a synchroniser's first stage may not end a chain, since its output is not settled at capture
  set tail [expr {[llength $insts] - 1}]
  if {[string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $insts $tail] getName]]} {
    set insts [linsert [lrange $insts 0 end-1] end-1 [lindex $insts end]]
  }
  if {[string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $insts end] getName]]} {
    utl::error FLW 904 "chain $chain ends on a synchroniser's first stage"
  }
  # The chain ends on the least loaded of its last 64 flops. A tail whose output also drives many functional
  # loads gets rebuffered, and the scan output then follows the slowest branch of that tree, which the top's
  # functional budget on scan_out cannot absorb. The chains end by the pins among the input registers, whose
  # outputs fan out widely, so a window of 16 could hold no lightly loaded flop.
  set tail [expr {[llength $insts] - 1}]
  set best $tail
  set best_load [tail_load [lindex $insts $tail]]
  for {set index [expr {$tail - 1}]} {$index >= max(0, $tail - 63)} {incr index -1} {
    set inst [lindex $insts $index]
    if {[string match $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]]} continue
    set load [tail_load $inst]
    if {$load < $best_load} {
      set best $index
      set best_load $load
    }
  }
  if {$best != $tail} {
    set insts [concat [lreplace $insts $best $best] [list [lindex $insts $best]]]
  }
  set ::scan_chain($chain) $insts
}

set row [[$block getCoreArea] yMin]
for {set chain 0} {$chain < $chains} {incr chain} {
  set insts $::scan_chain($chain)
  stitch_chain $chain $insts $buffer $row scan_chain_${chain}_0
  puts "scan chain $chain: [llength $insts] flip-flops, [[lindex $insts 0] getName] to [[lindex $insts end] getName]"
}

check_supply 0
check_constraints_complete
