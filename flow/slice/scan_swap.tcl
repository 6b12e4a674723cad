# plain flip-flops become mux-d scan flip-flops of the same drive, with the scan enable on SE

source $::env(SLICE_ROOT)/flow/common/scan_swap.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size flavour]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master] && ![string match SDF* $master]} {
      lappend plain "[$inst getName] ($master)"
    }
    continue
  }
  set scan [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  if {$scan eq "NULL"} {
    lappend plain "[$inst getName] ($master)"
    continue
  }
  swap_to_scan $inst $scan $enable
  incr swapped
}

check_scan_twins $plain
puts "scan: $swapped flip-flops swapped to scan flip-flops"
