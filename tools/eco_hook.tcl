# ECO repair by laypnr's own repair_timing options
# -few_cells keeps setup repair to steps that change a few cells at a time,
# each timed, which suits a patch on a routed block. -skip_last_gasp leaves
# out the finish that would retune the clock tree on a miss under 4 %.
# -hold_missed_only stops laypnr from padding ends that already meet hold,
# which on the trial database added 2,290 buffers with nothing to mend.
repair_timing -setup -setup_margin $setup_margin -few_cells -skip_last_gasp -skip_cell_moves
if {[sta::worst_slack -min] < 0} {
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin 0 -hold_missed_only
  set_dont_use $layout_dont_use
}
