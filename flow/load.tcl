# Design and libraries for a layout stage

source flow/config.tcl
set_thread_count $thread_count

set design $::env(DESIGN_NAME)
set results $::env(FLOW_RESULTS)

# Libraries by corner
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

# Netlist or the previous stage's database
if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $stage_input
  link_design $design
}

read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
