# Kit set-up for a layout session

set_thread_count $::env(FLOW_THREADS)

# Pick the corner
if {![info exists flow_corner]} {
  set flow_corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
}
puts "flow: corner $flow_corner, $::env(FLOW_THREADS) threads"

# Read technology, cells and macros
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
  read_lef $lef
}

# Read one corner's Liberty, or each corner of flow_corners (name and view)
# into a session that times them together
if {[info exists flow_corners]} {
  define_corners {*}[dict keys $flow_corners]
  dict for {corner view} $flow_corners {
    foreach lib $::env(KIT_LIBS_$view) {
      read_liberty -corner $corner $lib
    }
  }
  puts "flow: corners [dict keys $flow_corners] timed together"
} else {
  foreach lib $::env(KIT_LIBS_$flow_corner) {
    read_liberty $lib
  }
}

# Keep repair to cells that have a scan twin or route well, and its buffers
# out of SLVT, whose share of the cells is capped
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* SDFL* DHL* DLL* ICGx*DC*
  BUF*_ASAP7_75t_SL HB*_ASAP7_75t_SL}

# Set wire values and the cells for repair once a design is linked
proc flow_wires {} {
  source $::env(KIT_RC)
  set_dont_use $::flow_dont_use
}
