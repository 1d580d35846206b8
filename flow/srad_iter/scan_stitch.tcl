# srad_iter scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Order the scan flip-flops along a serpentine over bands of the core,
# then cut that order into equal chains
set band [expr {round($scan_bin_height * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key [$inst getName] $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan: only $count scan flip-flops"
}

# Give a pin a net, making one if it has none
proc net_of {pin name} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $pin connect $net
  }
  return $net
}

# Keep a synchroniser's first stage off the end of a chain
proc chain_tail_ok {entry} {
  expr {![string match *first_stage* [lindex $entry 2]]}
}

set chain_file [open $build_dir/scan_chains.txt w]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  if {![chain_tail_ok [lindex $members end]]} {
    set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
  }

  # Feed the first flip-flop from the chain's input port through a port
  # buffer. Repair would take the buffer out of a path that the held scan
  # enable leaves untimed, so it is kept as it is.
  set port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $in_net
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous
  $buffer setDoNotTouch 1

  # Link each flip-flop's output to the next one's scan input
  foreach entry $members {
    set inst [lindex $entry 3]
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_out"]
    puts $chain_file "$chain [$inst getName]"
  }

  # Drive the chain's output port through the buffer that synthesis left on
  # its tied-off value, or through a new one
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver {}
  foreach pin [$out_net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
    $driver setDoNotTouch 1
  } else {
    if {$driver ne ""} {
      foreach pin [$driver getITerms] {
        if {[$pin getNet] eq $out_net} {
          $pin disconnect
        }
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setDoNotTouch 1
  }
  puts "scan: chain $chain of $length flip-flops"
}
close $chain_file

# Remove tie cells and buffers that drive nothing now, spares aside
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match TIE* $name] && ![string match BUF* $name] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
puts "scan: $count flip-flops in $scan_chains chains"
