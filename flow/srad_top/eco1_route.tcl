# srad_top ECO 1 route of the changed nets

# This session reads the edit's DEF and holds every other net as special
# wiring, which the router neither moves nor rips up. A routed database
# would keep them as ordinary wires, which the router moves to make way.
source flow/common/platform.tcl
source flow/srad_top/settings.tcl
foreach hooks {FLOW_HOOKS TOP_HOOKS} {
  if {[info exists ::env($hooks)]} {
    source $::env($hooks)
  }
}
read_lef $partition_lef
read_def $build_dir/1_edit.def
set block [ord::get_db_block]
set tech [$block getTech]
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the nets to route
set fh [open $build_dir/eco_nets.txt]
set eco_nets [split [string trim [read $fh]] \n]
close $fh
foreach name $eco_nets {
  if {[$block findNet $name] eq "NULL"} {
    error "eco1_route: no net $name"
  }
}

# The metal boxes of a wire shape: the segment itself, or a via's boxes on
# the routing layers, placed where the shape stands
proc metal_boxes {shapes} {
  set boxes {}
  if {[$shapes isVia]} {
    set via [$shapes getTechVia]
    set via_box [$via getBBox]
    set dx [expr {[$shapes xMin] - [$via_box xMin]}]
    set dy [expr {[$shapes yMin] - [$via_box yMin]}]
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend boxes [list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
    }
  } else {
    set layer [$shapes getTechLayer]
    lappend boxes [list [$layer getName] [$shapes xMin] [$shapes yMin] [$shapes xMax] [$shapes yMax]]
  }
  return $boxes
}

# Turn every other routed net's wires into special wires of the same shapes.
# A special wire keeps only the layer's own spacing, so a net with a
# non-default rule (the clock trees' double spacing) also gets a keep-out
# around each metal box, wide by what its rule's spacing adds to the
# layer's, so that no changed net runs closer to a clock wire than its rule
# allows.
set held 0
set shape_count 0
set keepouts 0
set keepout_list {}
set ndr_boxes {}
set shapes [odb::new_dbShape]
set shape_iterator [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $eco_nets} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set extra [dict create]
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    foreach layer_rule [$rule getLayerRules] {
      set layer [$layer_rule getLayer]
      dict set extra [$layer getName] [list [$layer_rule getSpacing] [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]]
    }
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shapes]} {
    if {[$shapes isVia]} {
      set via [$shapes getTechVia]
      set via_box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shapes xMin] - [$via_box xMin]}] \
        [expr {[$shapes yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shapes getTechLayer] [$shapes xMin] [$shapes yMin] \
        [$shapes xMax] [$shapes yMax] NONE
    }
    incr shape_count
    if {[dict size $extra]} {
      foreach box [metal_boxes $shapes] {
        lassign $box layer_name x0 y0 x1 y1
        if {![dict exists $extra $layer_name]} {
          continue
        }
        lassign [dict get $extra $layer_name] spacing grow
        lappend ndr_boxes [list $layer_name $x0 $y0 $x1 $y1 $spacing [$net getName]]
        if {$grow > 0} {
          lappend keepout_list [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
            [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
          incr keepouts
        }
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco1_route: $held nets held as special wiring, $shape_count shapes, $keepouts keep-outs for\
  non-default spacing; routing [llength $eco_nets] nets"

# Route the changed nets below the layers that the ECO keeps
set_routing_layers -signal $eco_route_layers
global_route -congestion_report_file $report_dir/eco1_route_congestion.rpt -verbose
detailed_route -output_drc $report_dir/eco1_route_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $eco_route_top_layer -verbose 1
# The router's last check also reports each held wire that stands closer
# to a keep-out than the layer's spacing, which the keep-outs' width makes
# by design: those markers name one held net and a keep-out alone. Every
# other marker counts.
set fh [open $report_dir/eco1_route_drc.rpt]
set text [read $fh]
close $fh
set markers 0
set keepout_markers 0
foreach line [split $text \n] {
  if {[regexp {^\s*violation type} $line]} {
    incr markers
  } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    set names [regexp -all -inline {net:\S+} $sources]
    set changed [llength [lmap name $names {expr {[string range $name 4 end] in $eco_nets ? 1 : [continue]}}]]
    if {[llength $sources] == 2 && [llength $names] == 1 && !$changed && [string match *obstruction:* $sources]} {
      incr keepout_markers
    }
  }
}
set markers [expr {$markers - $keepout_markers}]
puts "eco1_route: $markers router violations, besides $keepout_markers of held wires beside a keep-out"

# Measure each changed net's metal against the held wires of the nets with
# a non-default rule: none may stand closer than that rule's spacing
set near {}
set eco_shapes 0
foreach name $eco_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "eco1_route: $name was not routed"
  }
  $shape_iterator begin $wire
  while {[$shape_iterator next $shapes]} {
    foreach box [metal_boxes $shapes] {
      incr eco_shapes
      lassign $box layer_name x0 y0 x1 y1
      foreach held_box $ndr_boxes {
        lassign $held_box held_layer u0 v0 u1 v1 spacing held_net
        if {$held_layer ne $layer_name} {
          continue
        }
        set dx [expr {max(0, $u0 - $x1, $x0 - $u1)}]
        set dy [expr {max(0, $v0 - $y1, $y0 - $v1)}]
        set gap [expr {sqrt($dx * $dx + $dy * $dy)}]
        if {$gap < $spacing} {
          lappend near "$name $held_net $layer_name gap [format %.0f $gap] < $spacing at ($x0 $y0 $x1 $y1)"
        }
      }
    }
  }
}
set fh [open $report_dir/eco1_route_ndr_spacing.rpt w]
puts $fh "changed nets' metal boxes: $eco_shapes, held boxes with a non-default rule: [llength $ndr_boxes]"
puts $fh "closer than the held net's rule: [llength $near]"
foreach line $near {
  puts $fh $line
}
close $fh
puts "eco1_route: $eco_shapes metal boxes of changed nets against [llength $ndr_boxes] of nets with a\
  non-default rule, [llength $near] closer than its spacing"

# Save the session's DEF, from which the splice takes the new wires
foreach obstruction $keepout_list {
  odb::dbObstruction_destroy $obstruction
}
write_def $build_dir/2_route_scratch.def
if {$markers > 0} {
  error "eco1_route: $markers router violations, listed in $report_dir/eco1_route_drc.rpt"
}
if {[llength $near]} {
  error "eco1_route: [llength $near] changed-net boxes closer to a net with a non-default rule than it allows,\
    listed in $report_dir/eco1_route_ndr_spacing.rpt"
}
