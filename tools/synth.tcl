# Synthesis of cpri_dfr

set top $env(DESIGN_NAME)
set out_dir $env(SYNTH_DIR)
set platform $env(PLATFORM_DIR)
set sram $env(SRAM_DIR)
set buffer_ram RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists env(BUFFER_RAM)]} {
  set buffer_ram $env(BUFFER_RAM)
}

# Read the slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/${buffer_ram}_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# Read the wires of the process
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$buffer_ram.lef
read_lef $sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

set_thread_count $env(NUM_CORES)
set_dont_use $env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the text
# The replicated read addresses are equal registers by design and must each
# stay at their own buffer, so equal and constant registers are kept too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -language 1800-2017 {*}$env(RTL_FILES)

# Let the constraints read the helpers that they source
set sdc_text [read [set channel [open $env(SDC_FILE)]]]
close $channel

# An empty file opens each folder for the reads that follow.
set opener $out_dir/read_dirs.sdc
close [open $opener w]
foreach {line path} [regexp -all -inline -line {^\s*source\s+(\S+)} $sdc_text] {
  read_sdc -read_dir [file dirname $path] $opener
}
read_sdc -read_dir [file dirname $env(SDC_FILE)] $env(SDC_FILE)

synthesize

# Write the netlist and the counts
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
write_netlist $out_dir/$top.v
