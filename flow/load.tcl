set_thread_count $::env(FLOW_THREADS)

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

# VIEWS
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $sram/lef/$macro.lef
}

# The repairs see both corners, so setup is fixed at the slow one and hold at the fast one.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}

proc load_checkpoint {stage} {
  read_db $::env(FLOW_BUILD)/$stage.odb
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
}
