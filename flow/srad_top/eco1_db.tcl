# srad_top ECO 1 database of the spliced DEF

source flow/common/platform.tcl
source flow/srad_top/settings.tcl
foreach hooks {FLOW_HOOKS TOP_HOOKS} {
  if {[info exists ::env($hooks)]} {
    source $::env($hooks)
  }
}
read_lef $partition_lef
read_def $build_dir/2_route.def
set block [ord::get_db_block]

# Check that every changed net has its spliced wires
set fh [open $build_dir/eco_nets.txt]
set eco_nets [split [string trim [read $fh]] \n]
close $fh
foreach name $eco_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "eco1_db: net $name has no wire"
  }
}

# Take the base's supply rules, which tie the cells that the final stage adds
set fh [open $build_dir/eco_global_connects.txt]
set rules [split [string trim [read $fh]] \n]
close $fh
if {[llength $rules] == 0} {
  error "eco1_db: no supply rules in $build_dir/eco_global_connects.txt"
}
foreach rule $rules {
  lassign $rule net type inst_pattern pin_pattern
  add_global_connection -net $net -inst_pattern $inst_pattern -pin_pattern $pin_pattern \
    [expr {$type eq "GROUND" ? "-ground" : "-power"}]
}
global_connect
puts "eco1_db: [llength $rules] supply rules taken from the base"
write_db $build_dir/2_route.odb
