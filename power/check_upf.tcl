# Power intent read into the placed top

read_db $::env(UPF_DB)
set upf_file $::env(UPF_FILE)
set written $::env(UPF_WRITTEN)

# Run the UPF one command at a time, so that one refusal does not hide the rest
set handle [open $upf_file]
set text [read $handle]
close $handle
set command ""
set accepted 0
set refused 0
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command] || [string match {*\\} [string trimright $line]]} {
    continue
  }
  set body [string trim $command]
  set command ""
  if {$body eq "" || [string index $body 0] eq "#"} {
    continue
  }
  set name [lindex [regexp -inline {^\S+} $body] 0]
  if {[catch {uplevel #0 $body} message]} {
    incr refused
    puts "upf: refused $name: [string range [string map {\n " "} $message] 0 300]"
  } else {
    incr accepted
    puts "upf: accepted $name"
  }
}

# Write back what was recorded
if {[catch {write_upf $written} message]} {
  puts "upf: write_upf failed: $message"
  incr refused
}
puts "upf: $accepted commands accepted, $refused refused"
if {$refused > 0} {
  exit 1
}
