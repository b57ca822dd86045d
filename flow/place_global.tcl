# Global placement with scan

set stage_input $::env(FLOW_RESULTS)/pdn/$::env(DESIGN_NAME).odb
source flow/load.tcl
source flow/scan_swap.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# Pins follow the first placement of the cells, and the cells the pins.
global_placement -skip_io -density $place_density
source flow/pins.tcl
global_placement -timing_driven -routability_driven -density $place_density

source flow/scan_stitch.tcl

write_db $results/place_global/$design.odb
