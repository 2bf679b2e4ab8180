# Tillite-MVR extraction of the routed database
source flow/stage.tcl
source flow/report.tcl
load_stage $::env(ECO_START)
extract_to_spef $::env(BUILD)/$::env(ECO_START).spef
