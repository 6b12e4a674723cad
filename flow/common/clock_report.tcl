# rising-edge arrival at a register clock pin, midway between early and late
proc rise_arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc register_name {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    return ""
  }
  return [get_full_name $cell]
}

# ports with a budget; the static, test and asynchronous ports that PORT_SKEW_STATIC matches are left out
proc budget_ports {ports} {
  lmap port $ports {
    if {[regexp $::env(PORT_SKEW_STATIC) [get_full_name $port]]} continue
    set port
  }
}

# the registers that ports reach or come from, against the mean arrival of their clock's registers
proc report_port_register_skew {file} {
  set limit $::env(PORT_SKEW_LIMIT)
  set handle [open $file w]
  foreach clock $::env(PORT_SKEW_CLOCKS) {
    set clock_pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set name [register_name $pin]
      if {$name ne ""} {
        dict set clock_pins $name $pin
      }
    }
    set port_registers {}
    foreach pin [concat [get_fanout -from [budget_ports [all_inputs -no_clocks]] -endpoints_only -flat] \
        [get_fanin -to [budget_ports [all_outputs]] -startpoints_only -flat]] {
      set name [register_name $pin]
      if {$name ne "" && [dict exists $clock_pins $name]} {
        dict set port_registers $name 1
      }
    }

    foreach scene [sta::scenes] {
      set scene_name [$scene name]
      set arrivals {}
      dict for {name pin} $clock_pins {
        set arrival [rise_arrival [get_full_name $pin] $clock $scene_name]
        if {$arrival ne ""} {
          dict set arrivals $name $arrival
        }
      }
      if {![dict size $arrivals]} {
        puts $handle "$clock $scene_name: no register arrivals"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
      set worst 0.0
      set worst_name ""
      set over 0
      foreach name [dict keys $port_registers] {
        if {![dict exists $arrivals $name]} continue
        set gap [expr {abs([dict get $arrivals $name] - $mean)}]
        if {$gap > $limit} {
          incr over
        }
        if {$gap > $worst} {
          set worst $gap
          set worst_name $name
        }
      }
      set values [dict values $arrivals]
      puts $handle [format "%s %s: %d registers, arrival %.1f to %.1f, mean %.1f; %d port registers, worst %.1f off the mean (%s), %d beyond %s" \
        $clock $scene_name [dict size $arrivals] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        $mean [dict size $port_registers] $worst $worst_name $over $limit]
    }
  }
  close $handle
  puts [exec cat $file]
}

# timing, limits and clock figures of a stage, into REPORTS_DIR with the stage's prefix
proc report_stage {stage} {
  set reports $::env(REPORTS_DIR)
  report_worst_slack -max -digits 3 > $reports/${stage}_wns.txt
  report_tns -max -digits 3 > $reports/${stage}_tns.txt
  report_tns -min -digits 3 > $reports/${stage}_hold_tns.txt
  foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -path_delay max -scenes $name -format slack_only -digits 3 > $reports/${stage}_setup_$name.txt
    report_checks -path_delay min -scenes $name -format slack_only -digits 3 > $reports/${stage}_hold_$name.txt
  }
  report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_setup_paths.txt
  report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/${stage}_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/${stage}_limits.txt
  report_clock_skew -digits 3 > $reports/${stage}_skew.txt
  report_port_register_skew $reports/${stage}_port_skew.txt
  report_design_area > $reports/${stage}_area.txt
  foreach file [list wns tns setup_slow hold_fast] {
    if {[file exists $reports/${stage}_$file.txt]} {
      puts "$stage $file: [string trim [exec cat $reports/${stage}_$file.txt]]"
    }
  }
}
