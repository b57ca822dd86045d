# Round 0: the start database timed at the ECO period, nothing changed

source eco/load.tcl
set out $::env(ECO_OUT)
file mkdir $out
eco_report "start"

# Every end within 150 ps of a setup miss at the slow corner, and within
# 30 ps of a hold miss at either corner, with its start and clocks. The
# path classes are read from this list, and the wide setup window lets the
# port and macro classes show even where they meet.
set ends [open $out/ends.tsv w]
puts $ends "check\tcorner\tslack_ps\tstart\tend\tstart_clock\tend_clock"
foreach {check side corner limit} {setup max slow 150 hold min fast 30 hold min slow 30} {
  foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $limit] {
    set start_clock [sta::get_property $end startpoint_clock]
    puts $ends [join [list $check $corner [format %.1f [expr {[$end slack] * 1e12}]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]] \
      [expr {$start_clock eq "NULL" ? "" : [get_name $start_clock]}] \
      [expr {[$end target_clk] eq "NULL" ? "" : [get_name [$end target_clk]]}]] "\t"]
  }
}
close $ends

# Worst path of each named class, whatever its slack
set macros [get_cells *u_macro]
set classes [list \
  "matcher gain to partner" [list -from [get_cells u_matcher.steps*] -to [get_cells u_matcher.partner*]] \
  "macro read" [list -from $macros] \
  "macro write" [list -to $macros]]
foreach {label prefix} {trv trv_ seq seq_ iss iss_ wb wb_ "s_axi (axi_clk)" s_axi_ scan scan_} {
  lappend classes "$label in" [list -from [get_ports -quiet $prefix*]] "$label out" [list -to [get_ports -quiet $prefix*]]
}
set table [open $out/classes.tsv w]
puts $table "class\tcheck\tcorner\tslack_ps\tstart\tend"
foreach {label selection} $classes {
  if {[lsearch -exact $selection {}] >= 0} {
    puts $table [join [list $label - - unmatched "" ""] "\t"]
    continue
  }
  foreach {check side corner} {setup max slow hold min fast hold min slow} {
    set found [find_timing_paths -path_delay $side -corner $corner {*}$selection]
    if {[llength $found] == 0} {
      puts $table [join [list $label $check $corner none "" ""] "\t"]
      continue
    }
    set end [lindex $found 0]
    puts $table [join [list $label $check $corner [format %.1f [expr {[$end slack] * 1e12}]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]] "\t"]
  }
}
close $table

# Full paths of the worst ends, for reading by hand
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/hold_$corner.rpt
}
