source $::env(SLICE_ROOT)/flow/common/checks.tcl
source $::env(SLICE_ROOT)/flow/common/clock_report.tcl
source $::env(SLICE_ROOT)/flow/common/cts_repair.tcl

set block [ord::get_db_block]

# each bank's two macros get a buffer of their own beside the stamp macro's clock pin, fed from the level above
# the nearest register leaf, so that they see the registers' latency; two macro clock pins on a register leaf
# overloaded its buffer and slowed its registers' clock edges
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set buffer_master [$db findMaster $::env(SLICE_BANK_CLOCK_BUFFER)]
foreach bank {EVEN ODD} {
  set macros {}
  foreach kind {STAMP BITMAP} {
    foreach entry $::held_clock_pins {
      set name [lindex $entry 0]
      if {[string match $::env(BANK_${kind}_${bank}) $name]} {
        lappend macros [$block findInst $name]
      }
    }
  }
  if {[llength $macros] != 2} {
    utl::error FLW 912 "bank $bank: expected a stamp and a bitmap macro, found [llength $macros]"
  }
  lassign [centre_of [[[lindex $macros 0] findITerm clk] getBBox]] x y
  set leaf [nearest_leaf $x $y clk]
  if {$leaf eq ""} {
    utl::error FLW 913 "bank $bank: no register on a leaf net of the tree"
  }
  set leaf_buffer [net_driver $leaf]
  if {$leaf_buffer eq "" || [[$leaf_buffer findITerm A] getNet] eq "NULL"} {
    utl::error FLW 914 "bank $bank: leaf net [$leaf getName] has no buffer"
  }
  set parent [[$leaf_buffer findITerm A] getNet]

  set name [string tolower $bank]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_bank_$name]
  set step [expr {round(3 * $dbu) * ($x < $middle ? 1 : -1)}]
  $buffer setLocation [expr {$x + $step - ($x < $middle ? 0 : [$buffer_master getWidth])}] [expr {$y - round(1 * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block clknet_bank_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach macro $macros {
    [$macro findITerm clk] connect $net
  }
  set_dont_touch [get_cells clkbuf_bank_$name]
  puts "clock: bank $bank macros on [$buffer getName], fed from [$parent getName], the net above leaf [$leaf getName]"
}

# port budgets count from the built tree's mean arrival, so the constraints are read again now
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

repair_after_tree
check_constraints_complete
report_stage 4_cts
