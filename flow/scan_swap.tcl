# Scan flop swap

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set twin {}
  foreach {flop scan} $scan_twins {
    if {[string match ${flop}_* $name]} {
      set twin [string map [list $flop $scan] $name]
      break
    }
  }
  if {$twin eq {}} {
    continue
  }

  # The masters differ in pins, so each flop is made anew under its own
  # name rather than swapped in place. The scan input waits for stitching.
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL" && $net ne {}} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "Scan: $swapped flops swapped to scan flops"
