# srad_top hand-off constraints against the project's, one mode and corner a session

source flow/common/platform.tcl
source flow/srad_top/settings.tcl
foreach hooks {FLOW_HOOKS TOP_HOOKS} {
  if {[info exists ::env($hooks)]} {
    source $::env($hooks)
  }
}
set flow_mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff$product_suffix/srad_top"}]
set handoff_sdc $handoff_dir/$design.$flow_mode.$flow_corner.sdc
set reference build/handoff_work$product_suffix/sdc/$design.$flow_mode.$flow_corner.slack.txt
# Allow for rounding to 0.1 ps
set rounding 0.5

# Time the final layout with the hand-off SDC alone
read_liberty [dict get $partition_libs $flow_corner]
read_db $build_dir/final.odb
read_sdc $handoff_sdc
set_propagated_clock [all_clocks]
flow_wires
read_spef $build_dir/final.spef

# Compare each port's worst slacks with those of the project's constraints
# The hand-off must never be looser. It may be tighter on outputs by up to a
# clock's spread between early and late latency, because the project's
# budgets refer to a register whose clock path shares the tree with the
# launching one, and the shared part's spread is credited back there.
# An unconstrained side reads INF in both, or the two disagree.
proc finite {value} {
  expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}
}
set fh [open $reference]
lassign [gets $fh] -> spread
set details {}
set ports 0
set tightest 0.0
set loosest 0.0
while {[gets $fh line] >= 0} {
  lassign $line name setup hold
  incr ports
  set port [get_ports $name]
  foreach side {setup hold} property {slack_max slack_min} expected [list $setup $hold] {
    set found [get_property $port $property]
    if {![finite $expected] || ![finite $found]} {
      if {$found ne $expected} {
        lappend details "$name $side slack $found, with the project's constraints $expected"
      }
      continue
    }
    set gap [expr {$found - $expected}]
    set tightest [expr {min($tightest, $gap)}]
    set loosest [expr {max($loosest, $gap)}]
    if {$gap > $rounding || $gap < -$spread - $rounding} {
      lappend details [format "%s %s slack %.1f ps, with the project's constraints %.1f ps" $name $side $found $expected]
    }
  }
}
close $fh
set text [format "SDC %s: setup and hold slack of %d ports never above the project's constraints and at most %.1f ps below (%.1f to %.1f ps)" \
  [file tail $handoff_sdc] $ports $spread $tightest $loosest]
set verdict [expr {[llength $details] ? "FAIL" : "PASS"}]
set lines [list "$verdict $text"]
foreach line [lrange $details 0 9] {
  lappend lines "  $line"
}
if {[llength $details] > 10} {
  lappend lines "  and [expr {[llength $details] - 10}] more"
}
puts [join $lines \n]
if {[info exists ::env(HANDOFF_REPORT)]} {
  set fh [open $::env(HANDOFF_REPORT) w]
  puts $fh [join $lines \n]
  close $fh
}
if {$verdict eq "FAIL"} {
  exit 1
}
