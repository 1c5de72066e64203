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
# Yosys's synthesis does but its plain reading does not. The draft run names these arrays (SEQ-016) and lists the
# registers that it keeps, and the final run holds the rows of those arrays to their names in the source. A list
# of every register would keep each one with its multiplexer, and clock gating takes no enable of a listed register.
if {$draft} {
  set_register_policy keep
} else {
  set arrays {}
  set log [open $out/synth_draft.log]
  while {[gets $log line] >= 0} {
    if {[regexp {SEQ-016\] [^ ]+: ([^ ]+) has constant indexes} $line -> array]} { lappend arrays $array }
  }
  close $log
  if {![llength $arrays]} { error "synth: the draft run names no array with constant indexes" }
  set record [open $out/synth_draft/registers.tsv]
  set names [open $out/synth_draft/names.txt w]
  set listed 0
  while {[gets $record line] >= 0} {
    lassign [split $line \t] name fate
    if {$fate ne "kept"} continue
    foreach array $arrays {
      if {[string first "$array\[" $name] == 0} {
        puts $names $name
        incr listed
        break
      }
    }
  }
  close $record
  close $names
  puts "synth: $listed registers of [llength $arrays] arrays held to their names"
  set_register_policy keep -like $out/synth_draft/names.txt
  set_reset_inputs {rst_n ing_rst_n}
}
set_keep_registers
set_design_rules -same_polarity

# Bits of unpacked arrays are named as Yosys names them. A write past the end of an array is dropped, as the
# standard and the simulator have it, though Yosys's reading wraps it round (SV-254).
read_rtl -top $top -arrays bits {*}$::env(RTL_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Clock gating takes an enable only where the registers' reset is timed. Here the resets are timed as inputs of
# their clocks and the test controls as inputs of clk, in place of the functional bounds and case analysis, which
# leave the core resets (the test bypass of reset_sync) untimed and every enable behind them ungated.
if {!$draft} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  unset_path_exceptions -from [get_ports {rst_n ing_rst_n}]
  set_input_delay 0.5 -clock clk [get_ports {rst_n scan_en test_mode}]
  set_input_delay 0.5 -clock ing_clk [get_ports ing_rst_n]
}

# instantiated clock gates stay, also those whose enable is constant, and so do the multiplexers of reset_sync's
# test bypass: left to synthesis, a multiplexer before a clear is built of gates with its consensus term (MAP-008),
# which holds the raw reset beside the last stage, so that case analysis on test_mode no longer cuts the raw reset
# from the reset tree
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set bypasses [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1"]
if {[llength $bypasses] != 6} { error "synth: [llength $bypasses] reset bypass multiplexers found, not 6" }
set_dont_touch $bypasses

# Enables of four or more registers get the test-enabled gate, at most eight registers behind each, so that a
# gate drives its registers without a tree (the Liberty fanout limit). None go behind the RTL's own gates. The
# gate's check is set to 0.905 ns, which at 7.548 ns leaves the enable what a 0.6 ns check leaves it at the second
# revision's 7.233 ns: about the delay of the gate and its buffer ahead of the registers' clock.
if {!$draft} {
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8 -not_behind_gates
  set_clock_gating_check -setup 0.905
}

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
