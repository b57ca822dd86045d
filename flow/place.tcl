# Detailed placement and repair

set stage_input $::env(FLOW_RESULTS)/place_global/$::env(DESIGN_NAME).odb
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
estimate_parasitics -placement

# Port buffers
# Each switching port meets one buffer, so that the parent sees a known load
# and drive at every pin. The clock ports are left to the tree.
buffer_ports -inputs -outputs

# Each port net now holds the pin and its buffer alone, and repair must not
# hang logic on it again. The clock ports stay free for the tree.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni {clk axi_clk}} {
    [$bterm getNet] setDoNotTouch 1
  }
}
repair_design
repair_timing -setup -setup_margin $early_setup_margin
detailed_placement
check_placement

write_db $results/place/$design.odb
write_def $results/place/$design.def
write_verilog $results/place/$design.v
