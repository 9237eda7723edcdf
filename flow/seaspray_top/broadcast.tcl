# Planned repeater trees from the hub registers to the tiles' broadcast pins

proc microns_of {dbu} { expr {$dbu / 1000.0} }

proc tiles_by_name {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_master} { lappend tiles [list [$inst getName] $inst] }
  }
  lmap item [lsort -index 0 $tiles] { lindex $item 1 }
}

proc is_buffer {inst} { string match BUF* [[$inst getMaster] getName] }
proc is_inverter {inst} { string match INV* [[$inst getMaster] getName] }

# The cell that launches a net, behind any buffers and inverters
proc launching_cell {net} {
  set inst [[$net getFirstOutput] getInst]
  while {[is_buffer $inst] || [is_inverter $inst]} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  return $inst
}

# Nets that reach the same port bit of every tile, as a dict of port bit to
# {net tile_pins}, in the order of the patterns. A port whose tiles sit on different nets
# is an error, since a tree built from the first tile's net would leave the others behind.
proc broadcast_sources {patterns} {
  set tiles [tiles_by_name]
  set sources [dict create]
  foreach pattern $patterns {
    foreach iterm [[lindex $tiles 0] getITerms] {
      set port [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || ![string match $pattern $port] || [dict exists $sources $port]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "tile port $port is not connected" }
      set pins {}
      foreach tile $tiles {
        set pin [$tile findITerm $port]
        if {[$pin getNet] ne $net} { error "$port of [$tile getName] is not on [$net getName]" }
        lappend pins $pin
      }
      dict set sources $port [list $net $pins]
    }
  }
  return $sources
}

# Junction points of the trees, from the placed tiles and the hub region.
# Each tile's broadcast pins lie on its east edge. The tiles north and south of the hub
# stand in two rows each, and a bus runs along the channel between the two rows of a
# half. Its junctions stand where the bus crosses the column channels east of the tiles,
# so that a junction reaches both tiles of its column over equal lengths. The middle
# column is the one whose channel lies nearest the hub.
proc broadcast_plan {channel} {
  set top [ord::get_db_block]
  set hub [lindex [[$top findRegion hub] getBoundaries] 0]
  set hub_box [lmap dbu [list [$hub xMin] [$hub yMin] [$hub xMax] [$hub yMax]] { microns_of $dbu }]
  set hub_x [microns_of [$hub xCenter]]
  set hub_y [microns_of [$hub yCenter]]

  set tiles [dict create]
  set edges {}
  foreach inst [tiles_by_name] {
    set box [$inst getBBox]
    set half [expr {[microns_of [$box yCenter]] > $hub_y ? "north" : "south"}]
    set edge [format %.3f [microns_of [$box xMax]]]
    dict set tiles [$inst getName] [list $half $edge [microns_of [$box yMin]] [microns_of [$box yMax]]]
    if {$edge ni $edges} { lappend edges $edge }
  }
  set edges [lsort -real $edges]

  set plan [dict create hub $hub_box]
  foreach half {north south} {
    set bottoms {}
    dict for {name tile} $tiles {
      lassign $tile tile_half edge y1 y2
      if {$tile_half eq $half} { lappend bottoms $y1 }
    }
    set rows [lsort -real -unique $bottoms]
    if {[llength $rows] != 2} { error "the $half half has [llength $rows] rows of tiles, the plan needs two" }
    set lower_top 0
    dict for {name tile} $tiles {
      lassign $tile tile_half edge y1 y2
      if {$tile_half eq $half && $y1 == [lindex $rows 0]} { set lower_top [expr {max($lower_top, $y2)}] }
    }
    dict set plan bus_$half [expr {($lower_top + [lindex $rows 1]) / 2}]
  }

  set columns [lmap edge $edges { expr {$edge + $channel / 2} }]
  set middle 0
  for {set column 1} {$column < [llength $columns]} {incr column} {
    if {abs([lindex $columns $column] - $hub_x) < abs([lindex $columns $middle] - $hub_x)} { set middle $column }
  }
  dict set plan columns $columns
  dict set plan middle $middle
  dict set plan tiles [dict map {name tile} $tiles {
    lassign $tile half edge
    list $half [lsearch -exact $edges $edge]
  }]
  return $plan
}

# The tile pins of one port bit as sinks of a tree: {pin half column} each
proc tile_sinks {pins plan} {
  lmap pin $pins { list $pin {*}[dict get $plan tiles [[$pin getInst] getName]] }
}

# A buffer at a point, named broadcast_LABEL, driving a new net LABEL
proc tree_buffer {label master x y input} {
  set top [ord::get_db_block]
  set inst [odb::dbInst_create $top [[ord::get_db] findMaster $master] broadcast_$label]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  if {$input ne ""} { [$inst findITerm A] connect $input }
  set output [odb::dbNet_create $top $label]
  [$inst findITerm Y] connect $output
  lappend ::tree_buffers $inst
  lappend ::tree_nets $output
  dict set ::tree_points broadcast_$label [list $x $y]
  return $output
}

# Synthesis may have left buffers between the register (or its inverter) and the tiles.
# The tree starts above them, and a buffer or inverter left without loads is removed.
proc unbuffered_source {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc remove_idle_buffers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {!([is_buffer $inst] || [is_inverter $inst]) || [string match broadcast_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    remove_idle_buffers $output
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
}

# One tree, from a source net at the hub to its sinks, each at a junction:
#   root: beside the launching register, in the hub region and its group
#   trunk: a repeater at the hub region's edge, and more on the way to the middle
#     junction, at most one hop apart
#   bus: a buffer at each junction drives the next junction outward along the bus
#   drop: a buffer at each junction that the bus passes drives the sinks there, while
#     the last junction on each side drives them itself
# Each tree's bus runs the given offset below the channel's middle, over the lower row of
# tiles, where the tiles leave the upper layers free, and its trunk runs the same offset
# west of the middle column's channel. The offsets of all the trees share the upper
# layers out over a band, where the channels alone would not hold the trees.
# Returns the root's input pin.
proc build_broadcast_tree {label source sinks plan masters hop offset} {
  set top [ord::get_db_block]
  set box [[launching_cell $source] getBBox]
  lassign [dict get $plan hub] hub_x1 hub_y1 hub_x2 hub_y2
  set root_x [expr {min(max([microns_of [$box xCenter]], $hub_x1), $hub_x2)}]
  set root_y [expr {min(max([microns_of [$box yCenter]], $hub_y1), $hub_y2)}]
  set root [tree_buffer ${label}_root [dict get $masters trunk] $root_x $root_y $source]
  [$top findGroup hub] addInst [$top findInst broadcast_${label}_root]

  set columns [dict get $plan columns]
  set middle [dict get $plan middle]
  set middle_x [lindex $columns $middle]
  foreach half {north south} {
    set used {}
    foreach sink $sinks {
      lassign $sink pin sink_half column
      if {$sink_half eq $half && $column ni $used} { lappend used $column }
    }
    if {[llength $used] == 0} continue
    set bus_y [expr {[dict get $plan bus_$half] - $offset}]
    set exit_y [expr {$half eq "north" ? $hub_y2 : $hub_y1}]

    set trunk_x [expr {$middle_x - $offset}]
    set feed [tree_buffer ${label}_trunk_${half}_0 [dict get $masters trunk] $trunk_x $exit_y $root]
    set hops [expr {max(1, int(ceil(abs($bus_y - $exit_y) / $hop)))}]
    for {set step 1} {$step < $hops} {incr step} {
      set y [expr {$exit_y + ($bus_y - $exit_y) * $step / $hops}]
      set feed [tree_buffer ${label}_trunk_${half}_$step [dict get $masters trunk] $trunk_x $y $feed]
    }

    # Bus, outward from the middle junction on both sides. A column without sinks
    # carries the bus on if a column beyond it has some.
    set bus [dict create $middle [tree_buffer ${label}_bus_${half}_$middle [dict get $masters trunk] $middle_x $bus_y $feed]]
    set last {}
    foreach direction {-1 1} {
      set feed [dict get $bus $middle]
      set end ""
      for {set column [expr {$middle + $direction}]} {$column >= 0 && $column < [llength $columns]} {incr column $direction} {
        set further 0
        foreach other $used {
          if {($other - $column) * $direction >= 0} { set further 1 }
        }
        if {!$further} break
        set feed [tree_buffer ${label}_bus_${half}_$column [dict get $masters trunk] [lindex $columns $column] $bus_y $feed]
        dict set bus $column $feed
        set end $column
      }
      if {$end ne ""} { lappend last $end }
    }

    foreach column $used {
      if {$column in $last} {
        set driver [dict get $bus $column]
      } else {
        set driver [tree_buffer ${label}_drop_${half}_$column [dict get $masters drop] [lindex $columns $column] $bus_y [dict get $bus $column]]
      }
      foreach sink $sinks {
        lassign $sink pin sink_half sink_column
        if {$sink_half ne $half || $sink_column != $column} continue
        $pin disconnect
        $pin connect $driver
      }
    }
  }
  return [[$top findInst broadcast_${label}_root] findITerm A]
}

# Stall also selects the bank wrappers' port multiplexers and enables their hold
# registers, in every slot beside its tile. The loads of the stall register that lie in
# or near a wrapper's region move to a leaf placed among them, a buffer or an inverter as
# their polarity asks, in the wrapper's group. Repair then builds the local tree below
# each leaf. Returns the leaves' inputs as sinks at their nearest junctions, for a tree
# of their own.
proc wrapper_leaves {label register plan masters margin} {
  set top [ord::get_db_block]
  set regions {}
  foreach region [$top getRegions] {
    if {[string match u_bank_* [$region getName]]} { lappend regions [$region getName] [lindex [$region getBoundaries] 0] }
  }

  # Loads below the register through buffers and inverters, with their polarity
  # against the tile tree, whose source is the register's output inverted once
  set loads [dict create]
  set pending [list [list [[$register findITerm QN] getNet] 1]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match broadcast_* [$inst getName]]} continue
      if {[is_buffer $inst] || [is_inverter $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending [list $output [expr {$inverted ^ [is_inverter $inst]}]] }
        continue
      }
      set box [$inst getBBox]
      foreach {name region} $regions {
        if {[$box xCenter] < [$region xMin] - $margin || [$box xCenter] > [$region xMax] + $margin ||
            [$box yCenter] < [$region yMin] - $margin || [$box yCenter] > [$region yMax] + $margin} continue
        dict lappend loads $name,$inverted $iterm
        break
      }
    }
  }

  set sinks {}
  set moved 0
  set hub_y [expr {([lindex [dict get $plan hub] 1] + [lindex [dict get $plan hub] 3]) / 2}]
  dict for {key iterms} $loads {
    lassign [split $key ,] name inverted
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      set x [expr {$x + [microns_of [[[$iterm getInst] getBBox] xCenter]] / [llength $iterms]}]
      set y [expr {$y + [microns_of [[[$iterm getInst] getBBox] yCenter]] / [llength $iterms]}]
    }
    set leaf_label ${label}_leaf_[string map {u_bank_ {}} $name]_$inverted
    set master [dict get $masters [expr {$inverted ? "wrapper_inverted" : "wrapper"}]]
    set leaf [tree_buffer $leaf_label $master $x $y ""]
    # The leaf's own net is the wrapper's local net, which repair buffers.
    set ::tree_nets [lrange $::tree_nets 0 end-1]
    set inst [$top findInst broadcast_$leaf_label]
    [$top findGroup $name] addInst $inst
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf
    }
    incr moved [llength $iterms]

    set half [expr {$y > $hub_y ? "north" : "south"}]
    set best ""
    set column 0
    foreach column_x [dict get $plan columns] {
      if {$best eq "" || abs($column_x - $x) < [lindex $best 0]} { set best [list [expr {abs($column_x - $x)}] $column] }
      incr column
    }
    lappend sinks [list [$inst findITerm A] $half [lindex $best 1]]
  }
  remove_idle_buffers [[$register findITerm QN] getNet]
  puts "$label loads moved to the bank wrappers' leaves: $moved"
  return $sinks
}

# The nets from the register to the roots keep only the trees' pins, and every other
# load moves behind a buffer of its own. Repair then builds the tree for those loads
# below that buffer and cannot push a root down into it. An inverter between the
# register and the roots gets the same treatment, since its input net carries loads
# too, and takes the given master and keeps it: repair would otherwise shrink it where
# the ideal clocks of placement leave slack. Returns the nets so kept and the inverters.
proc isolate_tree_source {label roots master inverter} {
  set top [ord::get_db_block]
  set kept {}
  set inverters {}
  set keep [lmap root $roots { $root getInst }]
  set net [[lindex $roots 0] getNet]
  while 1 {
    set others [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] in $keep} continue
      set iterm
    }]
    if {[llength $others] > 0} {
      set box [[[$net getFirstOutput] getInst] getBBox]
      set inst [odb::dbInst_create $top [[ord::get_db] findMaster $master] broadcast_${label}_local_[llength $kept]]
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
      set local [odb::dbNet_create $top ${label}_near_[llength $kept]]
      [$inst findITerm Y] connect $local
      foreach iterm $others {
        $iterm disconnect
        $iterm connect $local
      }
      [$inst findITerm A] connect $net
    }
    lappend kept $net
    set driver [[$net getFirstOutput] getInst]
    if {![is_inverter $driver]} break
    $driver swapMaster [[ord::get_db] findMaster $inverter]
    lappend inverters $driver
    set keep [list $driver]
    set net [[$driver findITerm A] getNet]
  }
  return [list $kept $inverters]
}

# How far the tree's buffers stand from their planned points, by stage of the tree
proc tree_displacement {report} {
  set top [ord::get_db_block]
  set stages [dict create]
  dict for {name point} $::tree_points {
    lassign $point x y
    set box [[$top findInst $name] getBBox]
    set distance [expr {abs([microns_of [$box xMin]] - $x) + abs([microns_of [$box yMin]] - $y)}]
    regexp {_(root|trunk|bus|drop|leaf)_?} $name -> stage
    dict lappend stages $stage $distance
  }
  set handle [open $report w]
  puts $handle "stage buffers mean_um max_um"
  dict for {stage distances} $stages {
    set total 0.0
    foreach distance $distances { set total [expr {$total + $distance}] }
    puts $handle [format "%s %d %.1f %.1f" $stage [llength $distances] [expr {$total / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
  }
  close $handle
}

# Wire length of a timing path: the distance from each driver pin to the next load pin
# along it, in x plus y
proc path_length {path_end} {
  set length 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$pin eq "NULL"} continue
    set box [$pin getBBox]
    if {$previous ne "" && [$pin isInputSignal]} {
      set length [expr {$length + abs([$box xCenter] - [lindex $previous 0]) + abs([$box yCenter] - [lindex $previous 1])}]
    }
    set previous [list [$box xCenter] [$box yCenter]]
  }
  microns_of $length
}

# Worst slack of the stall, the weight and tap broadcast and the rhs_ bus at every tile,
# and of the stall through each bank wrapper's leaves to that wrapper's own registers and
# macro pins, with the wire length of each path
proc report_broadcast {report corner} {
  set top [ord::get_db_block]
  set handle [open $report w]
  puts $handle "end path startpoint slack_ps length_um"
  foreach tile [lmap inst [tiles_by_name] { $inst getName }] {
    foreach {path ports} {stall stall weight {tap_weight* tap_source* tap_control*} rhs {rhs_valid rhs_axis rhs_row* rhs_block* rhs_data*}} {
      set pins [get_pins [lmap port $ports { string cat $tile/ $port }]]
      foreach end [find_timing_paths -to $pins -path_delay max -corner $corner -group_path_count 1 -endpoint_path_count 1] {
        puts $handle [format "%s %s %s %.1f %.1f" $tile $path [get_full_name [get_property $end startpoint]] \
          [get_property $end slack] [path_length $end]]
      }
    }
  }
  set leaves [dict create]
  foreach inst [$top getInsts] {
    if {[regexp {^broadcast_stall_leaf_(\d+)_} [$inst getName] -> band]} { dict lappend leaves u_bank_$band [$inst getName]/Y }
  }
  foreach bank [lsort [dict keys $leaves]] {
    set ends [get_pins -quiet [list $bank.u_macro/* $bank.*/D]]
    foreach end [find_timing_paths -through [get_pins [dict get $leaves $bank]] -to $ends -path_delay max -corner $corner -group_path_count 1 -endpoint_path_count 1] {
      puts $handle [format "%s wrapper %s %.1f %.1f" $bank [get_full_name [get_property $end startpoint]] \
        [get_property $end slack] [path_length $end]]
    }
  }
  close $handle
}
