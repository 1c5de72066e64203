set top $::env(TOP)
set out $::env(BUILD_DIR)/size
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

set_thread_count $::env(THREADS)
file mkdir $out

# the libraries, cell rules and register policy of tools/synth.tcl
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

set_dont_use {
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
  sg13g2_lgcp_1
  sg13g2_dlygate* sg13g2_sighold sg13g2_antennanp
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module keeps its border for counting only. Logic is still optimized across the borders and then grouped
# into the modules, so the totals come near the flat netlist's but not to the cell.
set_keep_hierarchy -all -across

read_rtl -top $top {*}$::env(RTL_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize
write_netlist $out/borders.v
report_results
