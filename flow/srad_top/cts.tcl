# srad_top clock trees

set flow_corners {slow SS fast FF}
source flow/common/platform.tcl
source flow/srad_top/settings.tcl
foreach hooks {FLOW_HOOKS TOP_HOOKS} {
  if {[info exists ::env($hooks)]} {
    source $::env($hooks)
  }
}
dict for {corner view} $flow_corners {
  read_liberty -corner $corner [dict get $partition_libs $view]
}
read_db $build_dir/5_place.odb

# Leave out buffering against switching neighbours, which no limit asks for
if {[info commands skip_noise_repair] ne ""} {
  skip_noise_repair
}

read_sdc $sdc_flow
flow_wires
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the clock trees
# clk enters on the west edge at the mouth of the channel between u_iter0
# and u_iter1. One tree feeds the top's scan flip-flops and inferred clock
# gates, the clock pins of the four staging SRAMs, which stay sinks of that
# tree, and the four partition gates (srad_icg), each of which drives one
# partition's clk pin. A partition's view gives that pin the insertion delay
# of its own tree (max_clock_tree_path, about 230 ps at SS), which the tree
# builder counts: the gates are fed from near the root and the top's
# registers about that much later, so that the links between the top and
# the partitions, register to register in one cycle, see no skew from the
# hierarchy. ring_clk has a small tree of its own to the ring node and the
# ring side of the crossings. Clock wires are estimated on M5, and the
# trunks are routed on M4 to M7.
set_wire_rc -clock -layer $cts_wire_layer
if {[info commands tree_skew_options] eq ""} {
  proc tree_skew_options {max_skew} {
    return {}
  }
}
clock_tree_synthesis -buf_list $cts_buffers {*}[tree_skew_options $cts_max_skew]

# Time the ports against the tree
set ::clock_tree_built 1
read_sdc $sdc_flow
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir

# Compare each partition's registers with the top's at the slow corner
# A partition's registers lie behind its clk pin by the insertion delay of
# its view, read at the pin's slew. The stage fails where a partition's
# registers and the mean of the top's differ by more than the tolerance.
proc view_insertion {lib slew} {
  set fh [open $lib]
  set text [read $fh]
  close $fh
  if {![regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(template_2\)\s*\{\s*values\("([^"]*)"\)} $text -> values]} {
    error "cts: no max_clock_tree_path in $lib"
  }
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
set_scene slow
set latencies {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] {
  if {[get_name [get_property $pin clocks]] eq "clk"} {
    lappend latencies [get_property $pin arrival_max_rise]
  }
}
set latencies [lsort -real $latencies]
set register_mean [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
set balance [open $report_dir/6_cts_balance.txt w]
set line [format "top registers on clk: %d, latency %.1f to %.1f ps, mean %.1f ps" [llength $latencies] \
  [lindex $latencies 0] [lindex $latencies end] $register_mean]
puts $balance $line
puts "cts: $line"
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "name == clk"] {
  set line [format "SRAM %s: %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  puts $balance $line
  puts "cts: $line"
}
set unbalanced {}
foreach name $partitions {
  set pin [get_pins $name/clk]
  set arrival [get_property $pin arrival_max_rise]
  set inside [view_insertion [dict get $partition_libs SS] [get_property $pin slew_max_rise]]
  set offset [expr {$arrival + $inside - $register_mean}]
  set line [format "%s: clk pin %.1f ps, inside %.1f ps, registers %.1f ps, %+.1f ps from the top's mean" \
    $name $arrival $inside [expr {$arrival + $inside}] $offset]
  puts $balance $line
  puts "cts: $line"
  if {abs($offset) > $cts_partition_tolerance} {
    lappend unbalanced $name
  }
}
close $balance
if {[llength $unbalanced]} {
  error "cts: $unbalanced not balanced with the top's registers within $cts_partition_tolerance ps"
}

report_clock_skew > $report_dir/6_cts_skew.txt
report_clock_latency -include_internal_latency > $report_dir/6_cts_latency.txt
report_cts -out_file $report_dir/6_cts_tree.txt
puts "cts: tree before repair"
report_clock_skew
report_clock_latency

# Repair setup and hold at both corners
# ring_clk's hold uncertainty of 300 ps asks for about that much delay on
# every path into its registers, shift paths included, so hold repair may
# use the delay cells, which give twice a small buffer's delay for less area,
# and may add more buffers than its default share.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -skip_vt_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > $report_dir/6_cts_setup.txt
report_checks -path_delay min -group_path_count 20 > $report_dir/6_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_cts_drv.txt
report_clock_skew >> $report_dir/6_cts_skew.txt
foreach corner {slow fast} {
  puts [format "cts: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_design_area

write_db $build_dir/6_cts.odb
write_def $build_dir/6_cts.def
