# seaspray_top clock spread on the routed wires, and pads that narrow it

# Late insertion delay of the tile from its clock pin to its registers, from the
# max_clock_tree_path table of the tile's timing view, at the slew at its clock pin
proc tile_late_insertion {view slew} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set at [string first {pin("clk")} $text]
  if {$at < 0} { error "no clk pin in $view" }
  set start [string first "timing_type : max_clock_tree_path;" $text $at]
  if {$start < 0} { error "no max_clock_tree_path in $view" }
  if {![regexp -start $start {cell_rise\((\w+)\)[^"]*"([^"]+)"} $text -> template values]} {
    error "no cell_rise table under max_clock_tree_path in $view"
  }
  set table [string first "lu_table_template($template)" $text]
  if {$table < 0 || ![regexp -start $table {index_1\("([^"]+)"} $text -> index]} {
    error "no index of template $template in $view"
  }
  set index [split $index ,]
  set values [split $values ,]
  set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
  for {set i 0} {$i < [llength $index] - 2 && [lindex $index $i+1] < $slew} {incr i} {}
  set share [expr {($slew - [lindex $index $i]) / ([lindex $index $i+1] - [lindex $index $i])}]
  expr {[lindex $values $i] + $share * ([lindex $values $i+1] - [lindex $values $i])}
}

# Clock port that a clock net comes from, traced up through the buffers that drive it
proc clock_port_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  error "clock net [$net getName] is over 64 buffers from a port"
}

# Spread of clk with the timer's present parasitics: the late arrival at every register
# and SRAM clock pin of the top, and at the tiles' registers from each tile's clock pin
# plus the late insertion of its slow view. Returns the latest and the earliest sink, and
# for each leaf net of the top the earliest and the latest sink on it.
proc clock_spread {view} {
  set top [ord::get_db_block]
  set latest 0.0
  set earliest ""
  set leaves [dict create]
  set ports [dict create]
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq "seaspray_tile"} {
      set pin [get_pins [$inst getName]/clk]
      set arrival [expr {[get_property $pin arrival_max_rise] + [tile_late_insertion $view [get_property $pin slew_max_rise]]}]
      set latest [expr {max($latest, $arrival)}]
      continue
    }
    foreach term {CLK clk rclk} {
      set iterm [$inst findITerm $term]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set name [$net getName]
      if {![dict exists $ports $name]} { dict set ports $name [clock_port_of $net] }
      if {[dict get $ports $name] ne "clk"} continue
      set arrival [get_property [get_pins [$inst getName]/$term] arrival_max_rise]
      set latest [expr {max($latest, $arrival)}]
      if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
      if {[dict exists $leaves $name]} {
        lassign [dict get $leaves $name] first last
        dict set leaves $name [list [expr {min($first, $arrival)}] [expr {max($last, $arrival)}]]
      } else {
        dict set leaves $name [list $arrival $arrival]
      }
    }
  }
  if {$earliest eq ""} { error "no register or SRAM clock pin of clk found" }
  list $latest $earliest $leaves
}

# Each leaf net of clk whose earliest sink comes more than the aim ahead of the latest
# sink of the domain gets pads in front of its driver (pad_before of the tree's own
# script), as many as the gap takes at the pad's delay, and no more than keep its own
# latest sink inside the latest. Returns the number of pads.
proc pad_routed_clock {view master aim pad_delay} {
  lassign [clock_spread $view] latest earliest leaves
  set floor [expr {$latest - $aim}]
  set top [ord::get_db_block]
  set pads 0
  dict for {name span} $leaves {
    lassign $span first last
    if {$first >= $floor} continue
    set count [expr {min(int(ceil(($floor - $first) / $pad_delay)), int(floor(($latest - $last) / $pad_delay)))}]
    if {$count <= 0} {
      puts [format "clock leaf %s: sinks %.1f to %.1f ps, no room for a pad" $name $first $last]
      continue
    }
    set driver [[$top findNet $name] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      puts "clock leaf $name: no buffer drives it, left as it is"
      continue
    }
    for {set i 0} {$i < $count} {incr i} {
      pad_before [[$driver getInst] getName]/A $master
      incr pads
    }
    puts [format "clock leaf %s: sinks %.1f to %.1f ps, %d pads" $name $first $last $count]
  }
  return $pads
}
