# Fill, final database, netlist and parasitics

set ::clock_tree_built 1
set stage_input $::env(FLOW_RESULTS)/repair/$::env(DESIGN_NAME).odb
source flow/load.tcl
set_propagated_clock [all_clocks]
set out $::env(FINAL_DIR)
file mkdir $out

# Fill
# Decap cells take the larger gaps and fillers the rest, so that every row
# is closed for the wells and rails. Each gap is filled in the flavour of its
# neighbours, so every flavour in use needs its own set.
set fillers {}
foreach vt $vt_flavours {
  set tag [dict get $vt_tags $vt]
  foreach size {10 6 4 2 1} {
    lappend fillers DECAPx${size}_ASAP7_75t_$tag
  }
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement

# Database, layout and netlist
# These are written before extraction, which drops the router's patches.
write_db $out/$design.odb
write_def $out/$design.def
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP} ||
      [string match DECAP* [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/$design.v

# Parasitics
# ASAP7 has a single set of extraction rules, so both corners get the same
# wires, written once for each corner under its own name.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef $out/$design.$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $out/$design.$corner.spef
}

# Timing with the extracted wires
set report [open $out/final.rpt w]
foreach corner $corners {
  puts $report [format "%s_setup_wns_ps %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts $report [format "%s_setup_tns_ps %.1f" $corner [sta::total_negative_slack -max -corner $corner]]
  puts $report [format "%s_hold_wns_ps %.1f" $corner [sta::worst_slack -min -corner $corner]]
  puts $report [format "%s_hold_tns_ps %.1f" $corner [sta::total_negative_slack -min -corner $corner]]
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} > $out/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} > $out/hold_$corner.rpt
}
close $report
report_clock_min_period > $out/min_period.rpt
