source $::env(TOP_ROOT)/flow/common/checks.tcl
source $::env(TOP_ROOT)/flow/common/clock_report.tcl
source $::env(TOP_ROOT)/flow/common/cts_repair.tcl

set block [ord::get_db_block]

# context macros onto the register tree, each through a buffer of its own beside its clock pin, driven from the net
# that feeds the leaf buffer of the nearest ungated register; the macro pin's 25 fF on the leaf net itself pushed that
# leaf's slew past the limit at its registers
set index 0
foreach entry $::held_clock_pins {
  lassign $entry name clock_port
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [centre_of [$pin getBBox]] x y
  set leaf [nearest_leaf $x $y $clock_port]
  if {$leaf eq ""} {
    utl::error FLW 922 "no ungated register of $clock_port found for $name"
  }
  set leaf_buffer [net_driver $leaf]
  if {$leaf_buffer eq ""} {
    utl::error FLW 923 "leaf net [$leaf getName] has no buffer to copy for $name"
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_context_$index"]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block "clknet_context_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "clock: %s gets %s (%s) from %s, beside leaf buffer %s" $name [$buffer getName] \
    [[$buffer getMaster] getName] [$feed getName] [$leaf_buffer getName]]
  incr index
}
detailed_placement

# port budgets count from the built tree's mean arrival, so the constraints are read again now
set ::clock_tree_built 1
source $::env(TOP_SDC_LAYOUT)

repair_after_tree

# once the ports count from the tree, the timer lists inputs that drive nothing as unconstrained endpoints; the
# inputs that the design leaves unread are let through, every other gap stops the flow
utl::teeStringBegin
check_setup -verbose
set gaps [lmap line [split [utl::teeStringEnd] "\n"] { string trim $line }]
set unexpected {}
foreach line $gaps {
  if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} continue
  if {$line in $::env(TOP_UNREAD_INPUTS)} continue
  lappend unexpected $line
}
if {[llength $unexpected]} {
  flow_fail "the constraints leave gaps" $unexpected
}

set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 3 > $reports/4_cts_wns.txt
report_tns -max -digits 3 > $reports/4_cts_tns.txt
report_worst_slack -min -digits 3 > $reports/4_cts_hold.txt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/4_cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/4_cts_hold_paths.txt
report_clock_skew -digits 3 > $reports/4_cts_skew.txt
report_port_register_skew $reports/4_cts_port_skew.txt
report_design_area > $reports/4_cts_area.txt
