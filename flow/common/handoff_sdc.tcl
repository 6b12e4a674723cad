# port paths of one level under one mode's constraints, on the routed netlist with its parasitics at every corner;
# with HANDOFF_OUT, the constraints are also written with each mean-arrival budget as the list that it resolved to

proc fail {message} {
  puts "HANDOFF FAIL $message"
  exit 1
}

foreach name {HANDOFF_LEFS HANDOFF_CORNERS HANDOFF_NETLIST HANDOFF_TOP HANDOFF_SPEF HANDOFF_SDC HANDOFF_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corners $::env(HANDOFF_CORNERS)
set sdc $::env(HANDOFF_SDC)
set writing [expr {[info exists ::env(HANDOFF_OUT)] && $::env(HANDOFF_OUT) ne ""}]

# lines of the constraints, before the layout is read
# Only a whole line 'set NAME [at_mean_arrival CLOCK]' can be written as a list, and the written constraints must not
# name the helper at all.
set source [open $sdc]
set lines [split [read -nonewline $source] "\n"]
close $source
set helper_lines 0
foreach line $lines {
  if {[regexp {^source /opt/signoff/sdc\.tcl\s*$} $line]} {
    incr helper_lines
  } elseif {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]
            && !($writing && [regexp {^set \w+ \[at_mean_arrival \w+\]\s*$} $line])} {
    fail "$sdc: '$line' [expr {$writing ? "cannot be written without the helper" : "needs the helper"}]"
  }
}
if {$writing && $helper_lines != 1} {
  fail "$sdc: $helper_lines lines source the helper, not one"
}
if {!$writing && $helper_lines} {
  fail "$sdc: sources the helper"
}

# layout at every corner; the LEF masters tell the helper which cells are macros
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# parasitics once a corner
# Read once without -corner in a session of three corners, they left the fast corner's clock arrivals about 4 ps
# earlier than in a session of that corner alone.
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# the constraints as read after the clock tree
# The helper is defined afresh each time it is sourced, so a trace on source puts a trace on the helper that keeps
# what every call returned.
set ::clock_tree_built 1
set resolved {}
proc keep_arrival {command code result operation} {
  lappend ::resolved [lindex $command 1] $code $result
}
proc watch_helper {command code result operation} {
  if {[info commands ::at_mean_arrival] ne "" && ![llength [trace info execution ::at_mean_arrival]]} {
    trace add execution ::at_mean_arrival leave keep_arrival
  }
}
trace add execution source leave watch_helper
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
}
trace remove execution source leave watch_helper
if {!$writing && [info commands ::at_mean_arrival] ne ""} {
  fail "$sdc: loads the helper"
}
set_propagated_clock [all_clocks]

# each budget by clock, with its reference pin by name
set budgets {}
foreach {clock code result} $resolved {
  if {$code != 0} {
    fail "at_mean_arrival $clock: $result"
  }
  if {![dict exists $result -reference_pin]} {
    fail "at_mean_arrival $clock gave no reference pin: $result"
  }
  set pin [get_full_name [dict get $result -reference_pin]]
  if {[get_pins -quiet $pin] ne [dict get $result -reference_pin]} {
    fail "at_mean_arrival $clock: its reference pin is not found again by the name $pin"
  }
  set budget [list -clock [dict get $result -clock] -reference_pin $pin]
  if {[dict exists $budgets $clock] && [dict get $budgets $clock] ne $budget} {
    fail "at_mean_arrival $clock gave [dict get $budgets $clock] and then $budget"
  }
  dict set budgets $clock $budget
}

# the constraints without the helper
if {$writing} {
  set written {}
  set handoff {}
  foreach line $lines {
    if {[regexp {^source /opt/signoff/sdc\.tcl\s*$} $line]} {
      continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> name clock]} {
      if {![dict exists $budgets $clock]} {
        fail "$sdc: no budget of $clock was resolved for '$line'"
      }
      set line [list set $name [dict get $budgets $clock]]
      lappend written $clock
    }
    lappend handoff $line
  }
  if {[lsort -unique $written] ne [lsort [dict keys $budgets]]} {
    fail "$sdc: budgets resolved for [dict keys $budgets], written for $written"
  }
  set handle [open $::env(HANDOFF_OUT) w]
  puts $handle [join $handoff "\n"]
  close $handle
  dict for {clock budget} $budgets {
    puts "budget $clock: $budget"
  }
}

# the worst path to each endpoint from the inputs, and to each output, at each corner
set report [open $::env(HANDOFF_REPORT) w]
foreach corner $corners {
  foreach {direction side ports} {input -from all_inputs output -to all_outputs} {
    set paths [find_timing_paths $side [$ports] -path_delay min_max -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1]
    foreach path $paths {
      set slack [format %.4f [get_property $path slack]]
      set clock [get_property $path endpoint_clock]
      set clock [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts $report "$corner [$path min_max] $direction $clock $slack $start $end"
    }
  }
}
close $report
