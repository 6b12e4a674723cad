# port timing of the top at one corner, either from its timing view (VIEW_SOURCE view) or from the routed netlists
# of the top and every slice with their parasitics (VIEW_SOURCE flat), under the same plain constraints

foreach name {VIEW_SOURCE VIEW_LIBS VIEW_TOP_NETLIST VIEW_PERIOD VIEW_HCLK_PERIOD VIEW_REPORT VIEW_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 945 "$name is not set"
  }
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# the view stands alone in a wrapper that has the top's ports
if {$::env(VIEW_SOURCE) eq "view"} {
  set source [open $::env(VIEW_TOP_NETLIST)]
  set declarations {}
  set names {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> kind range name]} {
      lappend declarations "  $kind $range$name;"
      lappend names $name
    }
    if {[regexp {^\s*endmodule} $line]} break
  }
  close $source
  file mkdir $::env(VIEW_WORK)
  set wrapper $::env(VIEW_WORK)/lde_top_view.v
  set handle [open $wrapper w]
  puts $handle "module lde_top_view ([join $names {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  lde_top u_top ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design lde_top_view
} elseif {$::env(VIEW_SOURCE) eq "flat"} {
  foreach name {VIEW_SLICE_NETLIST VIEW_TOP_SPEF VIEW_SLICE_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      utl::error FLW 946 "$name is not set or names no file"
    }
  }
  read_verilog $::env(VIEW_TOP_NETLIST)
  read_verilog $::env(VIEW_SLICE_NETLIST)
  link_design lde_top
  read_spef $::env(VIEW_TOP_SPEF)
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice $::env(VIEW_SLICE_SPEF)
  }
  with_output_to_variable annotation { report_parasitic_annotation }
  puts $annotation
} else {
  utl::error FLW 947 "VIEW_SOURCE is view or flat, not $::env(VIEW_SOURCE)"
}

# clocks at their ports with no source latency, the tree propagated where there is one
create_clock -name clk -period $::env(VIEW_PERIOD) [get_ports clk]
create_clock -name hclk -period $::env(VIEW_HCLK_PERIOD) [get_ports hclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]

# derates of the constraints; a view's setup and hold checks hold them already, and its delays take them here
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$::env(VIEW_SOURCE) eq "flat"} {
  foreach macro {fakeram7_2048x39 fakeram_256x128} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
  }
}

# ports compared, at zero external delay and the constraints' output load
set inputs {ack_data clk ahb_haddr hclk}
set outputs {rtx_data clk ahb_hrdata hclk}
foreach {bus clock} $inputs {
  set_input_delay -clock $clock 0 [get_ports $bus*]
}
foreach {bus clock} $outputs {
  set_output_delay -clock $clock 0 [get_ports $bus*]
  set_load 4 [get_ports $bus*]
}

# setup requirement of an input is the period less the slack, its hold requirement the negative hold slack;
# an output's latest delay is the period less the slack, its earliest the hold slack
proc worst_slack_of {direction bus delay} {
  set paths [find_timing_paths -$direction [get_ports $bus*] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 948 "no $delay path [expr {$direction eq "from" ? "from" : "to"}] $bus"
  }
  return $worst
}

proc clock_period {clock} {
  expr {$clock eq "clk" ? $::env(VIEW_PERIOD) : $::env(VIEW_HCLK_PERIOD)}
}

set report [open $::env(VIEW_REPORT) w]
foreach {bus clock} $inputs {
  puts $report [format "%s setup %.1f" $bus [expr {[clock_period $clock] - [worst_slack_of from $bus max]}]]
  puts $report [format "%s hold %.1f" $bus [expr {-[worst_slack_of from $bus min]}]]
}
foreach {bus clock} $outputs {
  puts $report [format "%s latest %.1f" $bus [expr {[clock_period $clock] - [worst_slack_of to $bus max]}]]
  puts $report [format "%s earliest %.1f" $bus [worst_slack_of to $bus min]]
}
close $report
