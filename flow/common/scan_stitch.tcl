proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a kept register that nothing reads has no net on QN yet
proc flop_output {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
  }
  return [$pin getNet]
}

proc port_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# drop the tie cells and buffers that drove a scan output in the RTL
proc remove_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        remove_driver $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# one chain from scan_in to scan_out through the flops in order, with a port buffer of the given master at each
# end, placed at the port's x and at row y; the scan input reaches the first flop on a net of the given name
proc stitch_chain {chain flops buffer y input_net} {
  set block [ord::get_db_block]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set input [port_buffer scan_in_buffer_$chain $buffer [$pin_box xMin] $y]
  [$input findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block $input_net]
  [$input findITerm Y] connect $net
  [[lindex $flops 0] findITerm SI] connect $net
  for {set index 1} {$index < [llength $flops]} {incr index} {
    [[lindex $flops $index] findITerm SI] connect [flop_output [lindex $flops [expr {$index - 1}]]]
  }

  # the scan output was tied low in the RTL; it now follows the last flop through a port buffer
  set port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      set orphan [odb::dbNet_create $block scan_out_tie_$chain]
      $iterm connect $orphan
      remove_driver $orphan
    }
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set output [port_buffer scan_out_buffer_$chain $buffer [$pin_box xMin] $y]
  [$output findITerm A] connect [flop_output [lindex $flops end]]
  [$output findITerm Y] connect $out_net
}
