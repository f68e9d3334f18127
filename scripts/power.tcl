source scripts/power_setup.tcl

report_activity_annotation > $::env(OUTPUT).annotation
report_power -format json -digits 6 > $::env(OUTPUT).json
report_power
