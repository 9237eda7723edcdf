# Scan insertion by odb: flop swap after the floorplan, stitching by location after global placement

# Every DFFHQNx1 becomes SDFHx1 of the same threshold flavour. Both have only an
# inverted output, so the function is unchanged while scan_en is low.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx1_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> vt]} continue

    # swapMaster refuses a master with more pins, so the flop is made anew under its own name.
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}

# The clock port that reaches a clock pin, through buffers, inverters and clock gates.
# Answers are kept by net, since every flop of a gate or a leaf shares one.
set clock_sources [dict create]
proc clock_source {iterm} {
  global clock_sources
  set start [$iterm getNet]
  if {$start eq "NULL"} { return "" }
  if {[dict exists $clock_sources [$start getName]]} { return [dict get $clock_sources [$start getName]] }
  set source ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    if {[dict exists $clock_sources [$net getName]]} {
      set source [dict get $clock_sources [$net getName]]
      break
    }
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port ne ""} {
      set source $port
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set next ""
    foreach name {CLK A} {
      set found [$inst findITerm $name]
      if {$found ne "NULL"} {
        set next $found
        break
      }
    }
    if {$next eq ""} break
    set iterm $next
  }
  dict set clock_sources [$start getName] $source
  return $source
}

# A synchronizer's first stage must never end a chain.
proc is_synchronizer_first {inst} {
  regexp {sync[^.]*\.first} [$inst getName]
}

# Scan elements of one clock: {x y input_iterm output_iterm inst}. A hardened block's
# chains come in as elements too, given as {instance chain_count}.
# An element is a flop or a block's chain, weighted by the flops it holds.
# blocks: pairs of a block instance and the list of its chains' lengths.
proc scan_elements {clock blocks} {
  set elements {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_source [$inst findITerm CLK]] ne $clock} continue
    set box [$inst getBBox]
    lappend elements [list [$box xCenter] [$box yCenter] [$inst findITerm SI] [$inst findITerm QN] $inst 1]
  }
  foreach {inst lengths} $blocks {
    set chain 0
    foreach length $lengths {
      set input [$inst findITerm "scan_in\[$chain\]"]
      set output [$inst findITerm "scan_out\[$chain\]"]
      set box [$input getBBox]
      lappend elements [list [$box xCenter] [$box yCenter] $input $output $inst $length]
      incr chain
    }
  }
  return $elements
}

# Order by a serpentine over horizontal bands, so that neighbours in a chain are
# neighbours on the die.
proc serpentine_order {elements band} {
  set keyed {}
  foreach element $elements {
    lassign $element x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $element]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $item 2 }]
}

# Remove whatever drives or loads an iterm or port now (a tie cell or an open net).
proc free_pin {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} return
  $pin disconnect
  if {[llength [$net getBTerms]] == 0} {
    set rest [$net getITerms]
    if {[llength $rest] == 1} {
      set tie [[lindex $rest 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        set rest {}
      }
    }
    if {[llength $rest] == 0} { odb::dbNet_destroy $net }
  }
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch elements into the chains named, cut into runs of the serpentine that hold
# equal numbers of flops. An element goes to the chain in which its middle falls.
# chains: list of chain numbers of the scan_in and scan_out ports.
# Returns the number of flops on each chain.
proc stitch_chains {elements chains band} {
  set block [ord::get_db_block]
  set ordered [serpentine_order $elements $band]
  set count [llength $chains]
  set total 0
  foreach element $ordered { incr total [lindex $element 5] }
  for {set index 0} {$index < $count} {incr index} { set runs($index) {} }
  set done 0
  foreach element $ordered {
    set weight [lindex $element 5]
    set index [expr {min($count - 1, (2 * $done + $weight) * $count / (2 * $total))}]
    lappend runs($index) $element
    incr done $weight
  }
  set report {}
  set lengths {}
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set run $runs($index)
    set length 0
    foreach element $run { incr length [lindex $element 5] }
    lappend lengths $length

    # Move a synchronizer's first stage off the end of the chain.
    set tail [lindex $run end 4]
    if {[llength $run] > 1 && [$tail getObjectType] eq "dbInst" && [is_synchronizer_first $tail]} {
      set run [linsert [lrange $run 0 end-1] end-1 [lindex $run end]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach element $run {
      lassign $element x y input output
      free_pin $input
      $input connect $previous
      set previous [net_of $output "scan_chain${chain}_[llength $report]"]
      lappend report $chain
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    free_pin $scan_out
    $scan_out connect $previous
  }
  return $lengths
}

# Chain lengths of a level, one line a chain, for the level above
proc write_chain_lengths {lengths path} {
  set handle [open $path w]
  foreach length $lengths { puts $handle $length }
  close $handle
}

proc read_chain_lengths {path} {
  set handle [open $path]
  set lengths [regexp -all -inline {\S+} [read $handle]]
  close $handle
  foreach length $lengths {
    if {![string is integer -strict $length] || $length < 1} { error "bad chain length '$length' in $path" }
  }
  if {[llength $lengths] == 0} { error "no chain lengths in $path" }
  return $lengths
}
