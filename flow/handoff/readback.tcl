# srad_top views read back against the netlist and the DEF

set flow_corner SS
source flow/srad_top/settings.tcl
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff$product_suffix/srad_top"}]
set partition_dir build/handoff$product_suffix/srad_iter
set work_dir [expr {[info exists ::env(HANDOFF_WORK)] ? $::env(HANDOFF_WORK) : "build/handoff_work$product_suffix/readback"}]
set bump_file $handoff_dir/$design.bumps.csv
set corners {SS TT FF}
file mkdir $work_dir
puts "readback: views in $handoff_dir"

# Give each verdict on the terminal and in the report
set report [open [expr {[info exists ::env(HANDOFF_REPORT)] ? $::env(HANDOFF_REPORT) : "$work_dir/readback.txt"}] w]
proc say {line} {
  puts $line
  puts $::report $line
}
set failures 0
set checks 0
proc verdict {ok text {details {}}} {
  incr ::checks
  say "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::failures
    foreach line [lrange $details 0 9] {
      say "  $line"
    }
    if {[llength $details] > 10} {
      say "  and [expr {[llength $details] - 10}] more"
    }
  }
}

# Make a run-time copy of the kit's technology with its overlap layer
# The kit has the layer commented out, and without it a reader drops the
# abstract's overlap shape with a warning.
set fh [open $::env(KIT_TECH_LEF)]
set tech_text [read $fh]
close $fh
if {![regsub -line {^#LAYER OVERLAP\n#\s*TYPE OVERLAP ;\n#END OVERLAP} $tech_text \
  "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP" tech_text]} {
  error "readback: no overlap layer to enable in $::env(KIT_TECH_LEF)"
}
set tech_lef $work_dir/tech_overlap.lef
set fh [open $tech_lef w]
puts -nonewline $fh $tech_text
close $fh
set library_lefs [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS) $partition_dir/srad_iter.lef]

# Read the abstract beside the cells, the partition and the macros
read_lef $tech_lef
foreach lef $library_lefs {
  read_lef $lef
}
read_lef $handoff_dir/$design.lef

# Read the timing views: the cells at SS, the partition, the top at every corner
foreach lib $::env(KIT_LIBS_SS) {
  read_liberty $lib
}
read_liberty $partition_dir/srad_iter_SS.lib
foreach corner $corners {
  read_liberty $handoff_dir/${design}_$corner.lib
}

# Link the final netlist
read_verilog $handoff_dir/final.v
link_design $design

# Read the final DEF into a database of its own
set def_db [odb::dbDatabase_create]
odb::read_lef $def_db $tech_lef
foreach lef $library_lefs {
  odb::read_lef $def_db $lef
}
set def_block [[odb::read_def [$def_db getTech] $handoff_dir/final.def] getBlock]
set dbu [expr {double([$def_block getDbUnitsPerMicron])}]

# Collect each view's ports
# A view is a dict of signal bits (name to direction), of buses (name to
# width) and of supply pins (name to use). The DEF and the abstract give
# bits alone, so their buses are counted from the bits' names.
proc odb_view {terms} {
  set bits [dict create]
  set buses [dict create]
  set supplies [dict create]
  foreach term $terms {
    set name [$term getName]
    set use [$term getSigType]
    if {$use in {POWER GROUND}} {
      dict set supplies $name [string tolower $use]
      continue
    }
    dict set bits $name [string tolower [$term getIoType]]
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict incr buses $bus
    }
  }
  return [dict create bits $bits buses $buses supplies $supplies]
}

set netlist_bits [dict create]
set netlist_buses [dict create]
set ports [[[sta::top_instance] cell] port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [sta::port_direction $port]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      dict set netlist_bits [get_name [$members next]] $direction
      dict incr netlist_buses [get_name $port]
    }
    $members finish
  } else {
    dict set netlist_bits [get_name $port] $direction
  }
}
$ports finish
set netlist [dict create bits $netlist_bits buses $netlist_buses supplies {}]
puts [format "readback: netlist %s has %d ports, %d bits in %d buses" $handoff_dir/final.v \
  [dict size $netlist_bits] [tcl::mathop::+ {*}[dict values $netlist_buses]] [dict size $netlist_buses]]

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "readback: $handoff_dir/$design.lef has no macro $design"
}
set views [dict create DEF [odb_view [$def_block getBTerms]] abstract [odb_view [$master getMTerms]]]

foreach corner $corners {
  set library [sta::find_liberty ${design}_$corner]
  if {$library eq "NULL"} {
    error "readback: $handoff_dir/${design}_$corner.lib has no library ${design}_$corner"
  }
  set cell [$library find_liberty_cell $design]
  set bits [dict create]
  set buses [dict create]
  set supplies [dict create]
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {[$port is_pwr_gnd]} {
      dict set supplies [$port name] $direction
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        dict set bits [[$members next] name] $direction
        dict incr buses [$port name]
      }
      $members finish
    } else {
      dict set bits [$port name] $direction
    }
  }
  $ports finish
  dict set views "timing view $corner" [dict create bits $bits buses $buses supplies $supplies]
  dict set arc_counts $corner [llength [$cell timing_arc_sets]]
}

# Compare ports, directions and bus widths with the netlist
dict for {name view} $views {
  set details {}
  dict for {bit direction} $netlist_bits {
    if {![dict exists $view bits $bit]} {
      lappend details "$bit of the netlist is missing"
    } elseif {[dict get $view bits $bit] ne $direction} {
      lappend details "$bit is [dict get $view bits $bit], in the netlist $direction"
    }
  }
  dict for {bit direction} [dict get $view bits] {
    if {![dict exists $netlist_bits $bit]} {
      lappend details "$bit ($direction) is not in the netlist"
    }
  }
  dict for {bus width} $netlist_buses {
    set found [expr {[dict exists $view buses $bus] ? [dict get $view buses $bus] : 0}]
    if {$found != $width} {
      lappend details "bus $bus has $found bits, in the netlist $width"
    }
  }
  verdict [expr {![llength $details]}] [format "%s ports: %d, their directions and %d bus widths match the netlist" \
    $name [dict size [dict get $view bits]] [dict size $netlist_buses]] $details
}

# Compare the supply pins of the DEF, the abstract and each timing view
set def_supplies [dict get $views DEF supplies]
dict for {name view} $views {
  if {$name eq "DEF"} {
    continue
  }
  set supplies [dict get $view supplies]
  set same [expr {[lsort -stride 2 $supplies] eq [lsort -stride 2 $def_supplies]}]
  verdict $same "$name supply pins [lsort [dict keys $supplies]] match the DEF's" \
    [list "$name: $supplies" "DEF: $def_supplies"]
}

# Give each pin's shapes as {layer x1 y1 x2 y2} in microns
proc um_box {layer box} {
  list $layer [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] [expr {[$box xMax] / $::dbu}] \
    [expr {[$box yMax] / $::dbu}]
}
proc def_shapes {term} {
  set shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [um_box [[$box getTechLayer] getName] $box]
    }
  }
  return $shapes
}
proc lef_shapes {term} {
  set shapes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend shapes [um_box [[$box getTechLayer] getName] $box]
      }
    }
  }
  return $shapes
}
proc inside {shape other} {
  lassign $shape layer x1 y1 x2 y2
  lassign $other other_layer ox1 oy1 ox2 oy2
  set eps 1e-6
  expr {$layer eq $other_layer && $x1 >= $ox1 - $eps && $y1 >= $oy1 - $eps && $x2 <= $ox2 + $eps && $y2 <= $oy2 + $eps}
}
proc on_any {shape others} {
  foreach other $others {
    if {[inside $shape $other]} {
      return 1
    }
  }
  return 0
}

# Check that the abstract's pins lie on the DEF's pin shapes
# Signal pins must be the DEF's shapes, and supply pins pieces of its straps.
set signal_details {}
set supply_details {}
set signal_shapes 0
set supply_shapes 0
foreach term [$master getMTerms] {
  set name [$term getName]
  set def_term [$def_block findBTerm $name]
  if {$def_term eq "NULL"} {
    continue
  }
  set lef [lef_shapes $term]
  set def [def_shapes $def_term]
  if {![llength $lef]} {
    lappend signal_details "$name has no shape in the abstract"
  }
  set supply [expr {[$term getSigType] in {POWER GROUND}}]
  foreach shape $lef {
    if {$supply} {
      incr supply_shapes
      if {![on_any $shape $def]} {
        lappend supply_details "$name shape $shape lies on no DEF strap of $name"
      }
    } else {
      incr signal_shapes
      if {![on_any $shape $def]} {
        lappend signal_details "$name shape $shape lies on no DEF shape of $name"
      }
    }
  }
  if {!$supply} {
    foreach shape $def {
      if {![on_any $shape $lef]} {
        lappend signal_details "$name DEF shape $shape has no shape in the abstract"
      }
    }
  }
}
foreach term [$def_block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [$master findMTerm [$term getName]] eq "NULL"} {
    lappend signal_details "[$term getName] of the DEF has no pin in the abstract"
  }
}
verdict [expr {![llength $signal_details]}] \
  "abstract signal pins: $signal_shapes shapes, each on the DEF's shape of its pin and layer" $signal_details
verdict [expr {![llength $supply_details]}] \
  "abstract supply pins: $supply_shapes shapes, each on a DEF strap of its net" $supply_details

# Check that every bump has a port of its net under its pad
set details {}
set fh [open $bump_file]
gets $fh
set bumps 0
while {[gets $fh line] >= 0} {
  lassign [split $line ,] bump net x y
  incr bumps
  set term [$master findMTerm $net]
  set found 0
  if {$term ne "NULL"} {
    set reach [expr {$bump_pad / 2}]
    foreach pin [$term getMPins] {
      set hits 0
      foreach box [$pin getGeometry] {
        lassign [um_box M9 $box] layer x1 y1 x2 y2
        if {abs(($x1 + $x2) / 2 - $x) <= $reach && $y1 >= $y - $reach - 1e-6 && $y2 <= $y + $reach + 1e-6} {
          incr hits
        }
      }
      set found [expr {$found || $hits == [llength [$pin getGeometry]]}]
    }
  }
  if {!$found} {
    lappend details "bump $bump of $net at ($x, $y) has no port of $net under its pad"
  }
}
close $fh
verdict [expr {![llength $details]}] "abstract supply pins: each of the $bumps bumps in $bump_file has a port of its net under its pad" $details

# Cut the die into rectangles, one band of y at a time
set points [[$def_block getDieAreaPolygon] getPoints]
set die {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend die [list [expr {[$point getX] / $dbu}] [expr {[$point getY] / $dbu}]]
}
if {[lindex $die 0] eq [lindex $die end]} {
  set die [lrange $die 0 end-1]
}
set edges {}
foreach point $die next [concat [lrange $die 1 end] [lrange $die 0 0]] {
  lassign $point x1 y1
  lassign $next x2 y2
  if {$x1 == $x2 && $y1 != $y2} {
    lappend edges [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
  }
}
set levels [lsort -real -unique [lmap point $die {lindex $point 1}]]
set die_bands {}
foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  foreach edge $edges {
    lassign $edge x y1 y2
    if {$y1 < $middle && $middle < $y2} {
      lappend crossings $x
    }
  }
  foreach {left right} [lsort -real $crossings] {
    lappend die_bands [list $left $low $right $high]
  }
}

# Measure areas in um2, of a box inside others and of a union of boxes
proc overlap_area {box others} {
  lassign $box x1 y1 x2 y2
  set area 0.0
  foreach other $others {
    lassign $other ox1 oy1 ox2 oy2
    set width [expr {min($x2, $ox2) - max($x1, $ox1)}]
    set height [expr {min($y2, $oy2) - max($y1, $oy1)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + $width * $height}]
    }
  }
  return $area
}
proc area {box} {
  lassign $box x1 y1 x2 y2
  expr {($x2 - $x1) * ($y2 - $y1)}
}
proc union_area {boxes} {
  set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set total 0.0
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
      if {[overlap_area [list $x1 $y1 $x2 $y2] $boxes] > 0} {
        set total [expr {$total + ($x2 - $x1) * ($y2 - $y1)}]
      }
    }
  }
  return $total
}
set die_area [tcl::mathop::+ {*}[lmap band $die_bands {area $band}]]

# Check the abstract's size and outline
set xs [lmap point $die {lindex $point 0}]
set ys [lmap point $die {lindex $point 1}]
set die_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set size [list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
set box_size [list [expr {[lindex $die_box 2] - [lindex $die_box 0]}] [expr {[lindex $die_box 3] - [lindex $die_box 1]}]]
verdict [expr {abs([lindex $size 0] - [lindex $box_size 0]) < 1e-6 && abs([lindex $size 1] - [lindex $box_size 1]) < 1e-6}] \
  "abstract size [join $size { x }] um is the DEF die's bounding box" [list "DEF die box $die_box"]

# Check that every layer's obstructions cover exactly the die
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] \
    [lrange [um_box {} $box] 1 end]
}
set details {}
dict for {layer boxes} $obstructions {
  foreach box $boxes {
    if {abs([overlap_area $box $die_bands] - [area $box]) > 1e-6} {
      lappend details "$layer obstruction $box reaches outside the die"
    }
  }
  set covered [union_area $boxes]
  if {abs($covered - $die_area) > 1e-3} {
    lappend details [format "%s obstructions cover %.1f of the die's %.1f um2" $layer $covered $die_area]
  }
}
if {![dict exists $obstructions OVERLAP]} {
  lappend details "no overlap obstruction"
}
verdict [expr {![llength $details]}] [format "abstract obstructions on %d layers, overlap included, cover exactly the die of %d corners (%.1f um2)" \
  [dict size $obstructions] [llength $die] $die_area] $details

# Check that every signal pin stands on an outer edge
# An inner edge of the die faces the beamformer's quadrant, and no pin may
# stand there.
set inner_edges {}
foreach point $die next [concat [lrange $die 1 end] [lrange $die 0 0]] {
  lassign $point x1 y1
  lassign $next x2 y2
  set outer [expr {($x1 == $x2 && ($x1 == [lindex $die_box 0] || $x1 == [lindex $die_box 2])) ||
    ($y1 == $y2 && ($y1 == [lindex $die_box 1] || $y1 == [lindex $die_box 3]))}]
  if {!$outer} {
    lappend inner_edges [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
  }
}
set details {}
set pins 0
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  foreach shape [lef_shapes $term] {
    set box [lrange $shape 1 end]
    lassign $box x1 y1 x2 y2
    if {abs([overlap_area $box $die_bands] - [area $box]) > 1e-9} {
      lappend details "[$term getName] $shape lies outside the die"
    }
    set on_edge [expr {$x1 == [lindex $die_box 0] || $x2 == [lindex $die_box 2] || $y1 == [lindex $die_box 1] ||
      $y2 == [lindex $die_box 3]}]
    foreach edge $inner_edges {
      lassign $edge ex1 ey1 ex2 ey2
      if {$x1 <= $ex2 && $x2 >= $ex1 && $y1 <= $ey2 && $y2 >= $ey1} {
        lappend details "[$term getName] $shape touches the inner edge $edge"
      }
    }
    if {!$on_edge} {
      lappend details "[$term getName] $shape is on no outer edge"
    }
  }
}
verdict [expr {![llength $details]}] "abstract signal pins: $pins, all on outer edges, none facing the beamformer" $details

# Check that the corners' timing views hold the same arcs and clocks
set counts [lsort -unique [dict values $arc_counts]]
verdict [expr {[llength $counts] == 1}] "timing views: $arc_counts arc sets, the same at every corner"
set details {}
foreach corner $corners {
  foreach clock {clk ring_clk} {
    if {![get_property [get_lib_pins ${design}_$corner/$design/$clock] is_clock]} {
      lappend details "$clock is no clock in ${design}_$corner"
    }
  }
}
verdict [expr {![llength $details]}] "timing views: clk and ring_clk are clocks at every corner" $details

if {$failures} {
  say "FAIL readback of $handoff_dir: $failures of $checks checks failed"
  close $report
  exit 1
}
say "PASS readback of $handoff_dir: all $checks checks passed"
close $report
