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
