# srad_iter spare cells

source flow/common/spares.tcl
set block [ord::get_db_block]

# Read the cluster count that sized the core
set fh [open $build_dir/floorplan.txt]
set spare_clusters 0
while {[gets $fh line] >= 0} {
  if {[lindex $line 0] eq "spare_clusters"} {
    set spare_clusters [lindex $line 1]
  }
}
close $fh
if {!$spare_clusters} {
  error "spares: the floorplan counted no spare clusters"
}

# Find the clock's root net and the scan enable that the flip-flops take
set clock_net [[$block findBTerm clk] getNet]
set enable_net ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set enable_net [[$inst findITerm SE] getNet]
    break
  }
}
if {$clock_net eq "NULL" || $enable_net eq "" || $enable_net eq "NULL"} {
  error "spares: no clock or scan enable net"
}

# Lay the clusters on the pitch that gives the count
spare_rows_init
lassign [spare_lattice $spare_clusters [expr {$spare_row_width / 2 + 0.5}] 1.0] pitch points
puts [format "spares: pitch %.2f um, %d points for %d clusters" $pitch [llength $points] $spare_clusters]
set clusters {}
set id 0
foreach point $points {
  lassign $point i j x y
  set name [format %03d $id]
  lassign [spare_place_cluster $name $x $y $spare_kit $spare_row_width $spare_reach $spare_reach \
    $clock_net $enable_net] cx cy
  lappend clusters [list $name "lattice_${i}_$j" $x $y $cx $cy clk]
  incr id
}

# Record them
set fh [open $build_dir/spare_pitch.txt w]
puts $fh [format "pitch %.2f" $pitch]
set core [$block getCoreArea]
puts $fh [format "origin %.3f %.3f" [expr {[spare_um [$core xMin]] + $pitch / 2}] \
  [expr {[spare_um [$core yMin]] + $pitch / 2}]]
close $fh
spare_write_lists $build_dir/spare_cells.txt $build_dir/spare_clusters.txt $clusters VDD_SRAD
puts "spares: [llength $clusters] clusters placed"
