source flow/stage_report.tcl

connect_supplies "global route"

report_clock_skew -digits 1
report_stage "global route"
