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
repair_design
repair_timing -setup
detailed_placement
check_placement

write_db $results/place/$design.odb
write_def $results/place/$design.def
write_verilog $results/place/$design.v
