# Tillite-MVR extraction of the routed database
source flow/stage.tcl
source flow/report.tcl
load_stage $::env(REPAIR_START)
extract_to_spef $::env(BUILD)/$::env(REPAIR_START).spef
