# Spare-cell list read back against the final DEF

set level $::env(SPARE_LEVEL)
set def_file $::env(SPARE_DEF)
set list_file $::env(SPARE_LIST)
set report [open $::env(HANDOFF_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}
proc verdict {ok text details} {
  say "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    foreach line [lrange $details 0 9] {
      say "  $line"
    }
    if {[llength $details] > 10} {
      say "  and [expr {[llength $details] - 10}] more"
    }
  }
}

# Read the list
set details {}
set listed [dict create]
set header "instance kind master cluster x_um y_um orient supply"
if {[catch {open $list_file} fh]} {
  lappend details "no list $list_file"
} else {
  set seen_header 0
  while {[gets $fh line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    if {!$seen_header} {
      if {$line ne $header} {
        lappend details "header '$line', expected '$header'"
      }
      set seen_header 1
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 8 || ![string is double -strict [lindex $fields 4]] ||
        ![string is double -strict [lindex $fields 5]]} {
      lappend details "unread line '$line'"
      continue
    }
    if {[dict exists $listed [lindex $fields 0]]} {
      lappend details "[lindex $fields 0] listed twice"
    }
    dict set listed [lindex $fields 0] [lrange $fields 1 end]
  }
  close $fh
  if {!$seen_header} {
    lappend details "$list_file is empty"
  }
}

# Read the final DEF
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
  read_lef $lef
}
if {$level eq "srad_top"} {
  read_lef $::env(SPARE_PARTITION_LEF)
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Compare every spare cell of the layout with its row
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([0-9]{3})_([a-z0-9]+)$} $name -> cluster kind]} {
    continue
  }
  incr count
  set supply none
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      set supply [[$iterm getNet] getName]
    }
  }
  lassign [$inst getLocation] x y
  set layout [list $kind [[$inst getMaster] getName] $cluster [format %.3f [expr {$x / $dbu}]] \
    [format %.3f [expr {$y / $dbu}]] [$inst getOrient] $supply]
  if {![dict exists $listed $name]} {
    lappend details "$name of the layout is not listed"
    continue
  }
  set row [dict get $listed $name]
  if {$row ne $layout} {
    lappend details "$name is listed as {$row}, the layout has {$layout}"
  }
  dict unset listed $name
}
foreach name [dict keys $listed] {
  lappend details "$name is listed but not in the layout"
}
if {!$count} {
  lappend details "the layout has no spare cells"
}
verdict [expr {![llength $details]}] \
  "$level spare cells: $count in [file tail $list_file], each at the final DEF's place, orientation and supply" $details
close $report
exit [expr {[llength $details] > 0}]
