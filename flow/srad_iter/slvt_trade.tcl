# srad_iter trade of SLVT swaps against setup slack, measured on a routed
# partition: the fast grade's trial on the derivative's signed-off layout
#
# Reads TRADE_DB (a routed database) with its extracted wires TRADE_SPEF,
# times it at the slow corner against the product's functional constraints,
# then lets setup repair swap cells to SLVT and nothing else, and reports
# the swaps and the slack before and after. Nothing is written back.

source flow/common/platform.tcl
source flow/common/sdc.tcl
source flow/srad_iter/settings.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}
foreach name {TRADE_DB TRADE_SPEF TRADE_REPORT} {
  if {![info exists ::env($name)]} {
    error "slvt_trade: $name is not set"
  }
}

read_db $::env(TRADE_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
flow_wires
read_spef $::env(TRADE_SPEF)

proc slvt_count {} {
  set count 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name]} {
      continue
    }
    incr cells
    incr count [string match *_SL $name]
  }
  return [list $count $cells]
}

# The swaps may use every SLVT cell but the buffers that the flow bars
set before_wns [sta::worst_slack -max]
set before_tns [sta::total_negative_slack -max]
lassign [slvt_count] before_slvt cells
set margin [expr {[info exists ::env(TRADE_MARGIN)] ? $::env(TRADE_MARGIN) : 60}]
repair_timing -setup -setup_margin $margin -sequence vt_swap
set after_wns [sta::worst_slack -max]
set after_tns [sta::total_negative_slack -max]
lassign [slvt_count] after_slvt cells

set swaps [expr {$after_slvt - $before_slvt}]
set gain [expr {$after_wns - $before_wns}]
set lines [list \
  "slvt_trade: database $::env(TRADE_DB), constraints $sdc_func, slow corner" \
  [format "slvt_trade: before setup WNS %.1f ps, TNS %.1f ps, SLVT %d of %d cells (%.1f%%)" $before_wns $before_tns \
    $before_slvt $cells [expr {100.0 * $before_slvt / $cells}]] \
  [format "slvt_trade: after setup WNS %.1f ps, TNS %.1f ps, SLVT %d of %d cells (%.1f%%)" $after_wns $after_tns \
    $after_slvt $cells [expr {100.0 * $after_slvt / $cells}]] \
  [format "slvt_trade: %d swaps for %+.1f ps (%s swaps a picosecond), margin asked %d ps" $swaps $gain \
    [expr {$gain > 0 ? [format %.0f [expr {$swaps / $gain}]] : "no gain, no"}] $margin]]
set fh [open $::env(TRADE_REPORT) w]
foreach line $lines {
  puts $line
  puts $fh $line
}
close $fh
report_checks -path_delay max -group_path_count 5 -digits 1 > [file rootname $::env(TRADE_REPORT)].paths.txt
