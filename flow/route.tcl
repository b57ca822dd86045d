# Global and detailed routing

# The port budgets in the SDC count from the mean register arrival, which
# needs the built tree before the constraints are read.
set ::clock_tree_built 1
set stage_input $::env(FLOW_RESULTS)/cts/$::env(DESIGN_NAME).odb
source flow/load.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set extraction_rules $platform_dir/rcx_patterns.rules
set out $results/route

proc report_stage {label} {
  foreach corner $::corners {
    puts [format "Route: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
}

# Layers
# Signals stay on M2 to M7 and M8 and M9 carry power alone. The reserved M7
# stripes are obstructions from the floorplan, which both routers respect.
set_routing_layers -signal $signal_layers -clock $clock_layers
# M2 and M3 give up more of their tracks to cell pins and rails.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

# Unread SRAM outputs
# Read-data bits that no logic reads (32 of each reconvergence entry's 128,
# 16 of each map word's 64) are nets of one macro pin. Their M4 pin squares
# are 24 nm wide and break the M4 minimum width on their own, so each gets a
# stub of the pin's height reaching out of the macro, placed before routing
# so that the router keeps clear of it. With the pin the stub spans 96 nm,
# over the M4 minimum area of 0.002 um2.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set stub_reach [ord::microns_to_dbu 0.072]
set stubs 0

set track_width [ord::microns_to_dbu 0.024]
set keep_beyond [ord::microns_to_dbu 0.048]
set keepouts {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  set pin [[lindex $iterms 0] getBBox]
  set x0 [$pin xMin]
  set x1 [$pin xMax]
  if {$x0 - [$macro xMin] < [$macro xMax] - $x1} {
    set x0 [expr {$x0 - $stub_reach}]
    set keep_x0 [expr {$x0 - $keep_beyond}]
    set keep_x1 [expr {$x0 + $track_width}]
  } else {
    set x1 [expr {$x1 + $stub_reach}]
    set keep_x0 [expr {$x1 - $track_width}]
    set keep_x1 [expr {$x1 + $keep_beyond}]
  }
  odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $m4 $x0 [$pin yMin] $x1 [$pin yMax] NONE
  incr stubs
  foreach track {-2 2} {
    set y0 [expr {[$pin yMin] + $track * $track_width}]
    lappend keepouts [list $keep_x0 $y0 $keep_x1 [expr {$y0 + $track_width}]]
  }
}
puts "Route: $stubs stubs on unread SRAM outputs"

# Global route
# An overflow stops the stage here, since detailed routing would not close.
global_route -congestion_iterations 100 -congestion_report_file $out/congestion.rpt \
  -guide_file $out/route.guide
puts "Route: global route without overflow"
estimate_parasitics -global_routing
report_stage "global route"

# Repair on global routes
# Hold repair may use the kit's hold buffers, as after the clock tree.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The functional constraints hold scan_en at 0, so the timer gives its tree
# no slew. Sign-off judges slew in both modes, so the slew repair runs with
# scan_en free.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $early_setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold
# Shift mode leaves scan_en free, and its hold at the SE pins counts from the
# same clock arrivals as here. So its hold is repaired with the case analysis
# lifted and its setup at the core period excepted for the repair alone.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
set_dont_use $layout_dont_use
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage "global route repaired"

# Gate for detailed routing
# Detailed routing takes most of the run time, so it starts only when setup
# at global route is within reach. Global routes read setup 48 ps worse than
# the extracted detailed routes on this block (-61.7 against -14.0 ps at the
# slow corner), and the repair on extracted wires closed the rest.
# ROUTE_ANYWAY in the environment routes past the gate for a look at the
# detailed routes.
set setup_floor [expr {-0.10 * [get_property [get_clocks clk] period]}]
if {[sta::worst_slack -max -corner slow] < $setup_floor && ![info exists ::env(ROUTE_ANYWAY)]} {
  write_db $out/${design}_global.odb
  error "Route: setup misses by more than a tenth of the period at global route"
}

# Antennas
set antennas [check_antennas -report_file $out/antenna_global.rpt]
puts "Route: $antennas antenna violations on global routes"
if {$antennas > 0} {
  repair_antennas -ratio_margin 10
}

# Detailed route
# Vias into the SRAM pins stay inside the pin shapes on M4. The lowest pins
# sit 48 nm above the macro edge, and an access via that reaches past it
# meets the obstruction of a bank stacked below.
#
# The router keeps its wires clear of a stub's sides but not of its corners
# (three corner-spacing misses on run 011), so a short blockage on each
# neighbouring track keeps wire ends 40 nm or more beyond the stub's tip. The
# blockages overlap the stub's last 24 nm, so that they meet it side by side
# and not corner to corner. They stand only while the detailed router runs,
# since global routing takes each one as a whole track lost in its gcell (run
# 012 lost 32 ps of setup so).
proc route_detail {out} {
  set blockages {}
  foreach box $::keepouts {
    lappend blockages [odb::dbObstruction_create $::block $::m4 {*}$box]
  }
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -via_in_pin_bottom_layer M4 -via_in_pin_top_layer M4 -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  puts "Route: [llength $blockages] blockages beside the stub tips while routing"
  set violations 0
  set drc [open $out/drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $drc
  set antennas [check_antennas -report_file $out/antenna.rpt]
  puts "Route: $violations router violations, $antennas antenna violations"
  if {$violations > 0 || $antennas > 0} {
    write_db $out/${::design}_failed.odb
    write_def $out/${::design}_failed.def
    error "Route: $violations router violations and $antennas antenna violations left"
  }

  # The database is written ahead of extraction, which drops the router's
  # patches.
  write_db $out/$::design.odb
  write_def $out/$::design.def
}
route_detail $out

# Repair on extracted wires
# The timer takes the extracted wires through a SPEF file. Changed cells get
# new routes from an incremental global and detailed route, which leave the
# rest of the wiring in place.
proc extract_for_timing {out} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $out/$::design.spef
  read_spef $out/$::design.spef
}
extract_for_timing $out
report_stage "detailed route"

# Fill and a new extraction cost setup another 0.6 ps once, so the repair
# keeps 5 ps in hand. Slew is repaired again on the extracted wires, with
# 5 % in hand for the sign-off extraction.
set setup_margin 5.0
set slew_margin 5
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
if {[sta::worst_slack -max] < $setup_margin || [sta::worst_slack -min] < 0} {
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold
  set_dont_use $layout_dont_use
}
detailed_placement
global_route -end_incremental
route_detail $out
extract_for_timing $out
report_stage "repaired route"

foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} > $out/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} > $out/hold_$corner.rpt
}
report_clock_skew > $out/skew.rpt
report_clock_skew -hold >> $out/skew.rpt
