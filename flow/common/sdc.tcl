# Constraints for a layout session

# Copy an SDC without the lines that match a pattern, and with lines added at its end
proc derive_sdc {source target dropped {added {}}} {
  set fh [open $source]
  set lines [split [string trimright [read $fh]] \n]
  close $fh
  set fh [open $target w]
  puts $fh [join [lsearch -all -inline -not -regexp $lines $dropped] \n]
  if {$added ne ""} {
    puts $fh "\n[string trim $added]"
  }
  close $fh
  return $target
}

# Copy an SDC with each port reference of at_mean_arrival replaced by a
# named register clock pin, from a dictionary of clock and pin
proc referenced_sdc {source target references} {
  set fh [open $source]
  set text [read $fh]
  close $fh
  dict for {clock pin} $references {
    set text [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
  }
  if {[string first at_mean_arrival $text] >= 0} {
    error "referenced_sdc: $source has a port reference with no pin given"
  }
  set fh [open $target w]
  puts -nonewline $fh $text
  close $fh
  return $target
}
