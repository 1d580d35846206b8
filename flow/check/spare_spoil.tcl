# Spoiled copies of a layout's spare cells

source flow/common/platform.tcl

# Take a database or DEF, its copy of the same kind, and the cases (move,
# tie, kit) to spoil it with
set from $::env(SPOIL_FROM)
set to $::env(SPOIL_TO)
set cases $::env(SPOIL_CASES)

# Read the layout
if {[file extension $from] eq ".def"} {
  if {[info exists ::env(SRAD_ITER_LEF)]} {
    read_lef $::env(SRAD_ITER_LEF)
  }
  read_def $from
} else {
  read_db $from
}
set block [ord::get_db_block]

# Sort the clusters
set ids {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]{3})_} [$inst getName] -> id]} {
    lappend ids $id
  }
}
set ids [lsort -unique $ids]
if {[llength $ids] < 3} {
  error "spoil: [llength $ids] spare clusters in $from, three needed"
}
lassign $ids first second third

# Move a cell into the halo of the nearest macro, against its west edge
if {"move" in $cases} {
  set inst [$block findInst spare_${first}_inv1]
  set box [$inst getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set nearest ""
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || [$macro getHalo] eq "NULL"} {
      continue
    }
    set macro_box [$macro getBBox]
    set distance [expr {hypot([$macro_box xCenter] - $x, [$macro_box yCenter] - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $macro
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "spoil: no macro with a halo"
  }
  set macro_box [$nearest getBBox]
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[$macro_box xMin] - [$box dx]}] [$macro_box yMin]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  puts "spoil: moved [$inst getName] into the halo of [$nearest getName]"
}

# Put one input on another cluster's tie net
if {"tie" in $cases} {
  # Lift dont_touch for the edit, since the database refuses it otherwise
  set gate [$block findInst spare_${second}_nand2]
  set nets [list [$block findNet spare_${first}_lo] [$block findNet spare_${second}_lo]]
  $gate setDoNotTouch 0
  foreach net $nets {
    $net setDoNotTouch 0
  }
  set pin [$gate findITerm A]
  $pin disconnect
  $pin connect [lindex $nets 0]
  $gate setDoNotTouch 1
  foreach net $nets {
    $net setDoNotTouch 1
  }
  puts "spoil: spare_${second}_nand2/A now on spare_${first}_lo"
}

# Take one gate out of a kit
if {"kit" in $cases} {
  set gate [$block findInst spare_${third}_xor2]
  $gate setDoNotTouch 0
  [$block findNet spare_${third}_lo] setDoNotTouch 0
  odb::dbInst_destroy $gate
  [$block findNet spare_${third}_lo] setDoNotTouch 1
  puts "spoil: removed spare_${third}_xor2"
}

# Write the copy
file mkdir [file dirname $to]
if {[file extension $to] eq ".def"} {
  write_def $to
} else {
  write_db $to
}
puts "spoil: wrote $to"
