# Routed repair by laypnr's own command
# repair_routed_timing repairs on extracted wires, routes the changed nets,
# extracts again and takes back rounds that lose. Its router calls keep the
# SRAM pin vias inside the M4 pin shapes and write their markers where the
# routed-database check reads them. The kit's hold buffers are free for the
# whole call, since it mends hold in the same rounds.
unset_dont_use [get_lib_cells $hold_cells]
repair_routed_timing -rounds $repair_rounds -more_rounds -setup_margin $setup_margin -all_gains \
  -design_args [list -slew_margin $slew_margin -cap_margin $slew_margin] \
  -route_args [list -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -via_in_pin_bottom_layer M4 -via_in_pin_top_layer M4] \
  -extract_args [list -ext_model_file $extraction_rules]
set_dont_use $layout_dont_use
