# Placement report

set stage_input $::env(FLOW_RESULTS)/place/$::env(DESIGN_NAME).odb
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $results/report/place.rpt w]

# Timing at the slow corner
# Clocks are still ideal here; derates and uncertainty are the SDC's.
set wns [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
puts $report [format "setup_wns_ps %.1f" $wns]
puts $report [format "setup_tns_ps %.1f" $tns]
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $results/report/setup_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} > $results/report/setup_paths.rpt

# Utilization and cells by flavour
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
array set flavour {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> tag
  incr flavour($tag)
}
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach tag [lsort [array names flavour]] {
  puts $report [format "cells_%s %d (%.1f %%)" $tag $flavour($tag) [expr {100.0 * $flavour($tag) / $cells}]]
}
close $report
