# Tillite-MVR hand-off views, one corner or one mode a session
# VIEW=model writes the timing model of CORNER. VIEW=constraints writes the SDC of MODE,
# standing alone: its port budgets name the reference register that sign-off's helper
# chose, so the chip's tools need no helper to read it. The func session also writes the
# LEF abstract.
source flow/corner.tcl
set corner $::env(CORNER)
set out $::env(HANDOFF)
file mkdir $out
read_corner_views $corner
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1

if {$::env(VIEW) eq "constraints"} {
  set mode $::env(MODE)
  read_sdc flow/sdc/$mode.sdc
  write_sdc -no_timestamp $out/tillite_mvr_$mode.sdc
  if {$mode eq "func"} {
    write_abstract_lef $out/tillite_mvr.lef
  }
} else {
  # The model is written without the ports' driving cell, which it would otherwise count
  # into every arc; the chip's own drivers take its place.
  rename set_driving_cell set_driving_cell_of_sdc
  proc set_driving_cell {args} {}
  read_sdc flow/sdc/func.sdc
  write_timing_model -library_name tillite_mvr_$corner $out/tillite_mvr_$corner.lib
}
