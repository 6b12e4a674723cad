# plain flops become mux-d scan flops of the same drive, with the scan enable on SE

source $::env(TOP_ROOT)/flow/common/scan_swap.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# the first stage of every synchroniser stays a plain flop, so no chain passes through it
proc excluded_from_scan {name} {
  foreach pattern $::env(TOP_SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[excluded_from_scan $name]} {
    lappend kept $name
    continue
  }
  swap_to_scan $inst [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"] $scan_enable
  incr swapped
}
puts "scan: swapped $swapped flops, kept [llength $kept] synchroniser stages"

# constraints that name the old instances were dropped with them, so they are read again for the new ones
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# every other register must be a scan flop by now
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name] && [$inst getName] ni $kept} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
check_scan_twins $plain
