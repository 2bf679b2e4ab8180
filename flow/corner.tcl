# Views of one corner, for a session that times or writes a single corner
# With several corners loaded, a generated clock's latency and a written timing view can
# take another corner's delays, so hand-off views and margins load one corner only.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

proc read_corner_views {corner} {
  global platform_dir sram_dir
  array set cells {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  array set srams {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_liberty $platform_dir/lib/sg13g2_stdcell_$cells($corner).lib
  foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_lef $sram_dir/lef/$sram.lef
    read_liberty $sram_dir/lib/${sram}_$srams($corner).lib
  }
}
