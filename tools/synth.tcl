# Partition synthesis (gatesyn)

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count $::env(FLOW_THREADS)
puts "synth: $top into $out_dir"

# Read the slow corner, macros and hardened blocks last
set libs $::env(KIT_LIBS_SS)
if {[info exists ::env(SYNTH_EXTRA_LIBS)]} {
  lappend libs {*}$::env(SYNTH_EXTRA_LIBS)
}
foreach lib $libs {
  read_liberty $lib
}

# Bar cells without a scan twin, latches and the crowded small sizes
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* ICG*}

# Read the design with the product's defines
set defines {}
if {[info exists ::env(SRAD_DEFINES)]} {
  foreach define $::env(SRAD_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_FILES)

# Name the resets
set resets rst_n
if {[info exists ::env(SYNTH_RESETS)]} {
  set resets $::env(SYNTH_RESETS)
}
set_reset_inputs $resets

# Keep registers as written, so that equivalence and the scan chains pair by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate the clocks of registers that share an enable, when asked
if {$::env(SYNTH_CLOCK_GATE) ne ""} {
  unset_dont_use $::env(SYNTH_CLOCK_GATE)
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 24
}

# Keep the units where the settings ask for it
if {$::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP)
}

# Constrain and build
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Report
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt

set cells [get_cells *]
set flops [get_cells -filter "ref_name =~ DFF*" *]
set gates [get_cells -filter "ref_name =~ ICG*" *]
set slvt [get_cells -filter "ref_name =~ *_SL" *]
set area 0.0
foreach cell $cells {
  set area [expr {$area + [get_property $cell area]}]
}
set summary [format "cells %d flops %d clock_gates %d slvt %d (%.1f%%) area %.1f wns %.1f" \
  [llength $cells] [llength $flops] [llength $gates] [llength $slvt] \
  [expr {100.0 * [llength $slvt] / max(1, [llength $cells])}] $area [worst_slack -max]]
puts "synth: $summary"
set fh [open $out_dir/summary.txt w]
puts $fh $summary
close $fh

write_netlist $out_dir/$top.v
