proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  return $driver
}

# the clock port behind a net through buffers alone, or nothing where a clock gate or an inverter stands in between
proc ungated_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# the leaf net of a clock port's ungated register nearest to a point; a net straight from the port is no leaf
proc nearest_leaf {x y clock_port} {
  set best ""
  set best_distance inf
  foreach flop [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$flop getMaster] getName]]} continue
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lassign [centre_of [$flop getBBox]] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance && [ungated_source $net] eq $clock_port} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# repair against the arrivals of the built tree, once the constraints have been read against it
proc repair_after_tree {} {
  estimate_parasitics -placement
  report_port_register_skew $::env(REPORTS_DIR)/4_cts_port_skew_before_repair.txt

  repair_timing_helper
  detailed_placement
  estimate_parasitics -placement

  check_legal
  check_supply 0
}
