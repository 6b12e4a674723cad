if {[info exists ::env(CTS_CLOCK_WIRE_LAYER)]} {
  set_wire_rc -clock -layer $::env(CTS_CLOCK_WIRE_LAYER)
}

# the tree builder hangs macros on a macro tree of their own, which clocks them well ahead of the registers that
# they talk to; their clock pins leave the clock net while the tree is built and join the register tree after it
set block [ord::get_db_block]
set ::held_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CTS_HELD_MACRO_MASTER)} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    utl::error FLW 920 "macro [$inst getName] is not clocked straight from a clock port"
  }
  lappend ::held_clock_pins [list [$inst getName] [[lindex [$net getBTerms] 0] getName]]
  $pin disconnect
}
if {[llength $::held_clock_pins] != $::env(CTS_HELD_MACRO_COUNT)} {
  utl::error FLW 921 "expected $::env(CTS_HELD_MACRO_COUNT) macros of $::env(CTS_HELD_MACRO_MASTER), found [llength $::held_clock_pins]"
}
puts "clock: macro clock pins held back from the tree: [join [lmap entry $::held_clock_pins { lindex $entry 0 }] {, }]"
