# srad_iter static drop

# Analyse the typical corner, where sign-off takes power
set flow_corner TT
source flow/common/platform.tcl
source flow/srad_iter/settings.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
flow_wires
read_spef $build_dir/final.spef

# Set one activity on every data net. Activity propagated from the inputs
# grows through the adders and squarers to over a hundred transitions a
# cycle at some XOR gates, which makes hot spots that no workload has.
set_power_activity -global -activity $ir_activity
set ir_dir $build_dir/ir
file mkdir $ir_dir

# Give the grid the kit's resistances
set tech [ord::get_db_tech]
dict for {layer ohms} $ir_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# Split the load into the logic at the set activity and the SRAMs at their
# stated power, so that the drop of each can be scaled on its own
set block [ord::get_db_block]
set logic_w 0.0
set sram_w 0.0
set logic_power {}
set sram_power {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $ir_sram_mw $master]} {
    set watts [expr {[dict get $ir_sram_mw $master] * 1e-3}]
    dict set sram_power $inst $watts
    set sram_w [expr {$sram_w + $watts}]
  } elseif {![string match FILLER* $master] && ![string match TAPCELL* $master]} {
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    dict set logic_power $inst $watts
    set logic_w [expr {$logic_w + $watts}]
  }
}
puts [format "ir: logic %.1f mW at the set activity, SRAMs %.1f mW" [expr {$logic_w * 1e3}] [expr {$sram_w * 1e3}]]

# Solve each part alone on each net, fed over the block pins
proc solve {net part loads others} {
  dict for {inst watts} $loads {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
  dict for {inst watts} $others {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
  set file $::ir_dir/$net.$part.csv
  analyze_power_grid -net $net -voltage_file $file
  set fh [open $file]
  gets $fh
  set drops {}
  while {[gets $fh line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    dict set drops [lindex $fields 0] [expr {$net eq $::grid_net ? $::ir_supply - $volts : $volts}]
  }
  close $fh
  return $drops
}

# Report the worst drop of both parts together, and the logic power at
# which the worst node reaches the partition's share
set share_v [expr {$ir_supply * $ir_share_pct / 100.0}]
set fh [open $ir_dir/summary.txt w]
foreach net [list $grid_net $grid_ground] {
  set logic [solve $net logic $logic_power $sram_power]
  set sram [solve $net sram $sram_power $logic_power]
  set worst 0.0
  set worst_at ""
  set scale inf
  dict for {node drop} $logic {
    set total [expr {$drop + [dict get $sram $node]}]
    if {$total > $worst} {
      set worst $total
      set worst_at $node
    }
    if {$drop > 0} {
      set scale [expr {min($scale, ($share_v - [dict get $sram $node]) / $drop)}]
    }
  }
  set line [format "ir: %s worst %.2f mV (%.3f%%) at %s, SRAMs alone %.2f mV; the share of %.2f mV holds up to %.1f mW of logic" \
    $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $ir_supply}] $worst_at \
    [expr {[tcl::mathfunc::max {*}[dict values $sram]] * 1e3}] [expr {$share_v * 1e3}] \
    [expr {max(0.0, $scale) * $logic_w * 1e3}]]
  puts $line
  puts $fh $line
}
close $fh
