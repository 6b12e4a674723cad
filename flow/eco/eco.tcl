source $::env(ECO_FLOW)/common.tcl

# frozen database at the new period
eco_load $::env(ECO_START_DB) $::env(ECO_SDC) $::env(ECO_START_SPEF)

file mkdir $::env(ECO_REPORTS)
eco_report_timing $::env(ECO_REPORTS)/before

# cells as they stand
set block [ord::get_db_block]
set physical [find_physical_only_masters]
set before {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $physical} continue
  dict set before [$inst getName] [list $master [$inst getLocation] [$inst getPlacementStatus]]
}
set cell_count [dict size $before]

# the clock tree stays as built, its wires too, so no cell on a clock net changes
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
  }
}

# repair on the extracted wires; new and changed nets get global routes
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_SETUP_TOOL_ARGS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_TOOL_ARGS)

# cells that the repair added, resized or removed
set resized {}
set added {}
set present 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $physical} continue
  incr present
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $before $name] 0] ne $master} {
    lappend resized $inst
  }
}
set removed [expr {$cell_count + [llength $added] - $present}]

# only new and resized cells are placed again
set touched [concat $resized $added]
set moving [dict create]
foreach inst $touched {
  dict set moving [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# old cells get their status back, new ones stay placed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# wires of every net on a cell that changed or moved are routed anew; a resized cell whose
# origin changed counts as moved as well
set moved {}
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[$inst getLocation] ne [lindex $state 1]} {
    lappend moved $inst
  }
}
set rerouted [dict create]
foreach inst [concat $touched $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} {
      utl::error FLW 933 "[$inst getName] on clock net [$net getName] was changed"
    }
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# what the round changed, against its limits
set percent [expr {100.0 * [llength $touched] / $cell_count}]
set counts [format "cells %d resized %d added %d removed %d moved %d touched %.2f%% nets_rerouted %d" \
  $cell_count [llength $resized] [llength $added] $removed [llength $moved] $percent [dict size $rerouted]]
puts $counts
set summary [open $::env(ECO_REPORTS)/changes.txt w]
puts $summary $counts
foreach inst $resized {
  set name [$inst getName]
  puts $summary "resized $name [lindex [dict get $before $name] 0] [[$inst getMaster] getName]"
}
foreach inst $added {
  puts $summary "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $moved {
  set name [$inst getName]
  puts $summary "moved $name [lindex [dict get $before $name] 1] [$inst getLocation]"
}
close $summary
if {$percent > $::env(ECO_TOUCH_LIMIT)} {
  utl::error FLW 930 [format "the round touches %.2f%% of the cells, over %s%%" $percent $::env(ECO_TOUCH_LIMIT)]
}
if {$removed != 0} {
  utl::error FLW 931 "the round removed $removed cells"
}
foreach inst $added {
  if {[[$inst getMaster] isSequential]} {
    utl::error FLW 934 "the round added register [$inst getName]"
  }
}

# detailed routing of the touched nets, antennas, fillers
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(ECO_REPORTS)/antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  utl::error FLW 932 "the round left nets unrouted"
}

# the final report starts from the fill stage's database, and the views read the constraints as 6_final.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
