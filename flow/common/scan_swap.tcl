# the kit's scan flip-flop has more pins, so the instance is made anew under its own name
proc swap_to_scan {inst master enable} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable
  return $flop
}

# registers left without a scan twin stop the flow
proc check_scan_twins {plain} {
  if {[llength $plain]} {
    puts [join [lrange $plain 0 19] "\n"]
    utl::error FLW 902 "[llength $plain] registers have no scan twin"
  }
}
