# one corner of the whole chip, the top netlist with every slice bound to its own netlist and parasitics

proc fail {message} {
  puts "FLAT FAIL $message"
  exit 1
}

foreach name {FLAT_CORNER FLAT_LIBS FLAT_NETLISTS FLAT_TOP FLAT_SDC FLAT_CLOCK FLAT_PERIOD FLAT_REPORT FLAT_SPEF} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set clock $::env(FLAT_CLOCK)

# libraries and netlists
foreach lib $::env(FLAT_LIBS) {
  if {![file exists $lib]} {
    fail "missing Liberty $lib"
  }
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  if {![file exists $netlist]} {
    fail "missing netlist $netlist"
  }
  read_verilog $netlist
}
if {[catch {link_design $::env(FLAT_TOP)} message]} {
  fail "link: $message"
}

# parasitics: the top's own first, then each slice copy under its instance
# FLAT_SPEF holds pairs of instance and file, with "-" for the top
set spef_count 0
foreach {instance spef} $::env(FLAT_SPEF) {
  if {$spef eq "none"} {
    puts "note: no parasitics for [expr {$instance eq "-" ? "the top" : $instance}], wires are not timed"
    continue
  }
  if {![file exists $spef]} {
    fail "missing parasitics $spef"
  }
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    if {[get_cells -quiet $instance] eq ""} {
      fail "no instance $instance for $spef"
    }
    read_spef -path $instance $spef
  }
  incr spef_count
}

# constraints of the top, with the clock tree built
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  fail "constraints: $message"
}
set_propagated_clock [all_clocks]
if {[get_clocks -quiet $clock] eq ""} {
  fail "no clock $clock"
}

# the revision's period, so that constraints of the other revision cannot pass
set period [get_property [get_clocks $clock] period]
if {abs($period - $::env(FLAT_PERIOD)) > 0.01} {
  fail "clock $clock has a period of [format %g $period] ps in $::env(FLAT_SDC), not $::env(FLAT_PERIOD) ps"
}

# a driver without parasitics would be timed as if it had no wire; one whose net has no load is left aside
set unannotated 0
set unloaded 0
set partial 0
if {$spef_count} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "parasitic annotation report not understood"
  }
  set listing 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ unannotated drivers} $name]} {
      set listing 1
      continue
    }
    if {[string match Found* $name]} {
      set listing 0
      continue
    }
    if {!$listing || $name eq ""} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      fail "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      puts "no parasitics: $name"
      incr unannotated
    } else {
      incr unloaded
    }
  }
  puts "drivers without parasitics: $unannotated with loads, $unloaded without; $partial annotated in part"
}

# worst and total negative slack of every register and macro endpoint that the clock captures, from registers
# and macros only; port paths stay with each level's own timing, since their budgets count from that level's
# mean clock arrival and the flat design has another
proc slack_figures {delay clock} {
  set worst ""
  set total 0.0
  set failing 0
  set ends {}
  foreach end [find_timing_paths -path_delay $delay -from [all_registers -clock_pins] -to [get_clocks $clock] \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[string first "/" [get_full_name [get_property $end endpoint]]] >= 0} {
      lappend ends $end
    }
  }
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end [get_full_name [get_property $end endpoint]]
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    fail "no $delay path ends on $clock"
  }
  list $worst $total $failing [llength $ends] $worst_end
}

set check [expr {$corner eq "fast" ? "hold" : "setup"}]
set delay [expr {$check eq "hold" ? "min" : "max"}]
lassign [slack_figures $delay $clock] worst total failing ends worst_end
report_checks -path_delay $delay -from [all_registers -clock_pins] -to [get_clocks $clock] -format full_clock_expanded \
  -digits 1

set report [open $::env(FLAT_REPORT) w]
puts $report "corner $corner"
puts $report "check $check"
puts $report "clock $clock"
puts $report "period_ps [format %.1f $period]"
puts $report "parasitics $spef_count"
puts $report "unannotated $unannotated"
puts $report "partial $partial"
puts $report "endpoints $ends"
puts $report "wns_ps [format %.1f $worst]"
puts $report "tns_ps [format %.1f $total]"
puts $report "failing $failing"
puts $report "worst_endpoint $worst_end"
close $report
puts "FLAT $corner $check $clock: WNS [format %.1f $worst] ps, TNS [format %.1f $total] ps, $failing of $ends endpoints failing"
