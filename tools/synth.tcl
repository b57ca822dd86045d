# Synthesis of ararat_wm for the slow corner (gatesyn)

source flow/config.tcl
set design $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
set_thread_count $thread_count

# Libraries
# Macro views come last, since the first library sets the units.
foreach lib [concat $cell_libs(slow) $macro_libs] {
  read_liberty $lib
}
set_dont_use $synth_dont_use
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Registers
# Every register of the RTL keeps its own flop, also constant and equal
# ones, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The wrappers instantiate ICG cells with the test enable on scan_en; they
# stay as written and no gates are inferred.
set_clock_gating -off

read_rtl -top $design -parameter WAVE_SLOTS=$::env(WAVE_SLOTS) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$design.v
