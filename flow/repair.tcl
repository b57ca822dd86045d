# Timing repair on the routed database

# The route stage repairs once on extracted wires. Each round here resizes
# and buffers against the wires of the last extraction, routes the changed
# nets incrementally and extracts again, until setup keeps its margin and
# hold is met, or the rounds run out.
set ::clock_tree_built 1
set stage_input $::env(FLOW_RESULTS)/route/$::env(DESIGN_NAME).odb
source flow/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set extraction_rules $platform_dir/rcx_patterns.rules
set out $results/repair
file mkdir $out
file delete -force $out/$design.odb $out/$design.spef $out/drc.rpt
read_spef $results/route/$design.spef

proc report_round {label} {
  foreach corner $::corners {
    puts [format "Repair: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
}
report_round "routed"

set setup_margin 5.0
set repair_rounds 3
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set slew_margin 5

# The layout tool's own routed repair serves where the make include names
# it in REPAIR_HOOK. The plain rounds below stand in for it otherwise.
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
  write_db $out/$design.odb
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $out/$design.spef
  read_spef $out/$design.spef
  report_round "routed repair"
} else {
  for {set round 1} {$round <= $repair_rounds} {incr round} {
    if {[sta::worst_slack -max] >= $setup_margin && [sta::worst_slack -min] >= 0} {
      break
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold
    set_dont_use $layout_dont_use
    detailed_placement
    global_route -end_incremental

    # Vias into the SRAM pins stay inside the pin shapes on M4, as in routing.
    detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
      -via_in_pin_bottom_layer M4 -via_in_pin_top_layer M4 -verbose 1
    set violations 0
    set drc [open $out/drc.rpt]
    while {[gets $drc line] >= 0} {
      if {[string match "*violation type*" $line]} {
        incr violations
      }
    }
    close $drc
    if {$violations > 0} {
      write_db $out/${design}_failed.odb
      error "Repair: $violations router violations after round $round"
    }

    # The database is written ahead of extraction, which drops the router's
    # patches.
    write_db $out/$design.odb
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $out/$design.spef
    read_spef $out/$design.spef
    report_round "round $round"
  }
}

# An untouched database passes on as it came from routing.
if {![file exists $out/$design.odb]} {
  write_db $out/$design.odb
}
if {![file exists $out/drc.rpt]} {
  file copy -force $results/route/drc.rpt $out/drc.rpt
}
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "Repair: $antennas antenna violations"
if {$antennas > 0} {
  error "Repair: $antennas antenna violations left"
}
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} > $out/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} > $out/hold_$corner.rpt
}
