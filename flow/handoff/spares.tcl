# Spare-cell list of one level

set level $::env(SPARE_LEVEL)
set db_file $::env(SPARE_DB)
set list_file $::env(SPARE_LIST)
read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Collect every spare cell with its place and the supply on its power pin
set rows {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]{3})_([a-z0-9]+)$} [$inst getName] -> cluster kind]} {
    continue
  }
  set supplies {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      lappend supplies [[$iterm getNet] getName]
    }
  }
  if {[llength [lsort -unique $supplies]] != 1} {
    error "spares: [$inst getName] has supplies {$supplies}"
  }
  lassign [$inst getLocation] x y
  lappend rows [format "%s %s %s %s %.3f %.3f %s %s" [$inst getName] $kind [[$inst getMaster] getName] $cluster \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient] [lindex $supplies 0]]
}
if {![llength $rows]} {
  error "spares: no spare cells in $db_file"
}

# Write them by name
set fh [open $list_file w]
puts $fh "# $level spare cells, placed in the level's own coordinates in um"
puts $fh "instance kind master cluster x_um y_um orient supply"
foreach row [lsort $rows] {
  puts $fh $row
}
close $fh
puts "spares: [llength $rows] spare cells of $level from $db_file in $list_file"
