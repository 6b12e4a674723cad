source $::env(SLICE_ROOT)/flow/common/clock_report.tcl

# the stock step reads the extracted parasitics for one corner only
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}
report_stage 6_final
