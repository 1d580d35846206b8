# srad_top scan flip-flops

source flow/common/platform.tcl
source flow/srad_top/settings.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}
read_db $build_dir/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net, which already reaches the partitions
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap each flip-flop for the scan flip-flop of the same size and flavour.
# Both have only an inverted output, so the function and the names stay, and
# the chains invert at every stage.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master_name -> size vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Open the inferred clock gates while shifting
# Synthesis tied their test enable low. The partitions' own gates keep
# test_mode, which holds them open in every test mode.
set gates 0
set kept 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    incr kept
    continue
  }
  $pin disconnect
  $pin connect $scan_enable
  incr gates
}
puts "scan: $swapped flip-flops swapped, $gates clock gates opened by scan_en, $kept left on their test enable"

# Catch any flip-flop left without a twin
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "scan: [$inst getName] ([[$inst getMaster] getName]) is no scan flip-flop"
  }
}

write_db $build_dir/3_scan.odb
write_def $build_dir/3_scan.def
