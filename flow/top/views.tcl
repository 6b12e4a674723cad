# the slices and context macros are timed by their own views

foreach name {VIEWS_CORNER VIEWS_LIBS VIEWS_DB VIEWS_SDC VIEWS_SPEF VIEWS_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 940 "$name is not set"
  }
}
set corner $::env(VIEWS_CORNER)

# one corner only, so that no other corner's delays reach the view
define_corners $corner
foreach lib $::env(VIEWS_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_DB)

# constraints without driving cells, which the model would count into every arc
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

# every driver with a load needs its extracted wire; full adders' unused outputs have none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  utl::error FLW 941 "parasitic annotation report not understood"
}
set loaded 0
foreach line [lrange [split [string range $annotation [string first "unannotated drivers" $annotation] end] "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} break
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "no parasitics: $name"
    incr loaded
  }
}
puts "drivers without parasitics: $unannotated, $loaded of them with loads"
if {$loaded} {
  utl::error FLW 942 "$loaded loaded drivers have no parasitics"
}

# the model counts source latency too, so the clock starts at the port
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(VIEWS_LIB)

if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
