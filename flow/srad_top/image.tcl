# srad_top layout picture

set flow_corner SS
source flow/srad_top/settings.tcl

# Read the kit, the partition abstract and the layout
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
  read_lef $lef
}
read_lef $partition_lef
read_def $::env(LAYOUT_DEF)

# Hide the layers that would cover the cells
set options {}
foreach layer [split $::env(LAYOUT_HIDDEN_LAYERS)] {
  lappend options -display_option [list "Layers/$layer" false]
}
# Where lists of nets and cells are given, highlight them, and show only
# the area of the cells and of the cells that the nets join, with a margin
# of LAYOUT_MARGIN um
set resolution 0.25
if {[info exists ::env(LAYOUT_HIGHLIGHT)] && $::env(LAYOUT_HIGHLIGHT) ne ""} {
  set block [ord::get_db_block]
  set bounds {}
  foreach list_file [split $::env(LAYOUT_HIGHLIGHT)] {
    set fh [open $list_file]
    foreach line [split [string trim [read $fh]] \n] {
      set name [lindex $line 0]
      set net [$block findNet $name]
      set inst [$block findInst $name]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          set box [[$iterm getInst] getBBox]
          lappend bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {$inst ne "NULL"} {
        set box [$inst getBBox]
        lappend bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    close $fh
  }
  if {![llength $bounds]} {
    error "picture: no net or cell of $::env(LAYOUT_HIGHLIGHT) in the layout"
  }
  set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set margin $::env(LAYOUT_MARGIN)
  set x0 [expr {[tcl::mathfunc::min {*}[lmap box $bounds {lindex $box 0}]] * $to_um - $margin}]
  set y0 [expr {[tcl::mathfunc::min {*}[lmap box $bounds {lindex $box 1}]] * $to_um - $margin}]
  set x1 [expr {[tcl::mathfunc::max {*}[lmap box $bounds {lindex $box 2}]] * $to_um + $margin}]
  set y1 [expr {[tcl::mathfunc::max {*}[lmap box $bounds {lindex $box 3}]] * $to_um + $margin}]
  lappend options -area [list $x0 $y0 $x1 $y1]
  set resolution $::env(LAYOUT_RESOLUTION)
  puts "picture: area ($x0 $y0) to ($x1 $y1) um"
  foreach list_file [split $::env(LAYOUT_HIGHLIGHT)] {
    set fh [open $list_file]
    foreach line [split [string trim [read $fh]] \n] {
      set name [lindex $line 0]
      if {[$block findNet $name] ne "NULL"} {
        select -type Net -name $name -highlight 0
      } elseif {[$block findInst $name] ne "NULL"} {
        select -type Inst -name $name -highlight 1
      } else {
        error "picture: $name in $list_file is no net or cell of the layout"
      }
    }
    close $fh
  }
}
save_image -resolution $resolution {*}$options $::env(LAYOUT_IMAGE)
puts "picture: wrote $::env(LAYOUT_IMAGE)"
