# Database of the last round with the sign-off extraction of it

set ::clock_tree_built 1
set stage_input $::env(ECO_INPUT)
source flow/load.tcl
set_propagated_clock [all_clocks]

# The sign-off command writes one SPEF per corner under its parasitics
# folder, named after the kit's corners.
foreach {corner code} {slow SS fast FF} {
  set spef $::env(ECO_PARASITICS)/$code.spef
  if {![file exists $spef]} {
    error "ECO: no sign-off parasitics at $spef"
  }
  read_spef -corner $corner $spef
}

proc eco_report {label} {
  foreach corner $::corners {
    puts [format "ECO: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
}
