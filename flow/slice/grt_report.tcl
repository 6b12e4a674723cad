source $::env(SLICE_ROOT)/flow/common/clock_report.tcl

report_stage 5_1_grt
