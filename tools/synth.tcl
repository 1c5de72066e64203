set top $::env(TOP)
set out $::env(BUILD_DIR)
set draft [expr {[lindex $argv 0] eq "draft"}]
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

set_thread_count $::env(THREADS)

# libraries, slow corner first so that it sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# scan flops come in after the floorplan, and clock gates and delay cells only where placed by hand or by repair
set_dont_use {
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
  sg13g2_lgcp_1
  sg13g2_dlygate* sg13g2_sighold sg13g2_antennanp
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers stay one to one with the RTL, under the names that sign-off's reading of the RTL (Yosys with slang)
# gives them, and hold its polarity. Left alone, keep joins rows of arrays that only constant indexes reach, as
# Yosys's synthesis does but its plain reading does not, so the draft run lists the registers that it keeps by
# their names in the source and the final run holds them to those names.
if {$draft} {
  set_register_policy keep
} else {
  set record [open $out/synth_draft/registers.tsv]
  set names [open $out/synth_draft/names.txt w]
  while {[gets $record line] >= 0} {
    lassign [split $line \t] name fate
    if {$fate eq "kept"} { puts $names $name }
  }
  close $record
  close $names
  set_register_policy keep -like $out/synth_draft/names.txt
}
set_keep_registers
set_design_rules -same_polarity

# Bits of unpacked arrays are named as Yosys names them. A write past the end of an array is dropped, as the
# standard and the simulator have it, though Yosys's reading wraps it round (SV-254).
read_rtl -top $top -arrays bits {*}$::env(RTL_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# instantiated clock gates stay, also those whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

if {$draft} {
  synthesize
  file mkdir $out/synth_draft
  write_register_record $out/synth_draft/registers.tsv
  exit
}

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/synth.v
report_results
report_cell_usage
report_design_area
