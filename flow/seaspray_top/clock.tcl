# Planned clock tree of clk: trunk from the south edge, H-trees to the tiles, register groups

# A clock buffer at a point, named clock_LABEL, driving a new net clock_net_LABEL. Net and
# instance names differ, since a parasitics reader may take NAME:NODE for a pin. A point
# inside a unit region joins that region's group, since the detailed placer keeps other
# cells out of the regions.
proc clock_buffer {label master x y input} {
  set top [ord::get_db_block]
  set inst [odb::dbInst_create $top [[ord::get_db] findMaster $master] clock_$label]
  set dbu_x [expr {round($x * 1000)}]
  set dbu_y [expr {round($y * 1000)}]
  $inst setLocation $dbu_x $dbu_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $top clock_net_$label]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  foreach region [$top getRegions] {
    set box [lindex [$region getBoundaries] 0]
    if {$dbu_x >= [$box xMin] && $dbu_x <= [$box xMax] && $dbu_y >= [$box yMin] && $dbu_y <= [$box yMax]} {
      [$top findGroup [$region getName]] addInst $inst
      break
    }
  }
  lappend ::clock_buffers $inst
  lappend ::clock_nets $output
  return $output
}

# Repeaters along an L from one point to another, first along the given axis, at most a
# hop apart. Returns the net at the end.
proc clock_run {label master from to first feed hop} {
  lassign $from x1 y1
  lassign $to x2 y2
  set along_x [expr {abs($x2 - $x1)}]
  set along_y [expr {abs($y2 - $y1)}]
  set length [expr {$along_x + $along_y}]
  set hops [expr {max(1, int(ceil($length / $hop)))}]
  for {set step 1} {$step < $hops} {incr step} {
    set reach [expr {$length * $step / $hops}]
    set x_reach [expr {$first eq "x" ? min($reach, $along_x) : max(0, $reach - $along_y)}]
    set y_reach [expr {$first eq "x" ? max(0, $reach - $along_x) : min($reach, $along_y)}]
    set x [expr {$x1 + ($x2 >= $x1 ? $x_reach : -$x_reach)}]
    set y [expr {$y1 + ($y2 >= $y1 ? $y_reach : -$y_reach)}]
    set feed [clock_buffer ${label}_$step $master $x $y $feed]
  }
  return $feed
}

# H-tree over the junctions of one half, which stand on one line, as a dict of column to
# the net that reaches it. Each node stands midway across its leaves and feeds the nodes
# of its left and right halves, so every leaf lies half the span away from the top node.
# With an odd count the middle leaf hangs on the node itself, and the balancing gives it
# the delay of the other branches.
proc clock_h_tree {label leaves y feed master hop} {
  set xs [lmap leaf $leaves { lindex $leaf 1 }]
  set centre [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set node [clock_buffer $label $master $centre $y $feed]
  set count [llength $leaves]
  if {$count == 1} { return [dict create [lindex $leaves 0 0] $node] }
  set half [expr {$count / 2}]
  set found [dict create]
  foreach {side part} [list w [lrange $leaves 0 $half-1] e [lrange $leaves end-[expr {$half - 1}] end]] {
    set part_xs [lmap leaf $part { lindex $leaf 1 }]
    set part_centre [expr {([lindex $part_xs 0] + [lindex $part_xs end]) / 2}]
    set net [clock_run ${label}_$side $master [list $centre $y] [list $part_centre $y] x $node $hop]
    set found [dict merge $found [clock_h_tree ${label}$side $part $y $net $master $hop]]
  }
  if {$count % 2} { dict set found [lindex $leaves $half 0] $node }
  return $found
}

# The planned part of the clk tree:
#   root: at the clock port, which lies on the south edge
#   trunk: along the edge to the middle column's channel and up it to the branch point
#   halves: from the branch point along the channel to each half's bus, and along the
#     bus to the centre of that half's H-tree
#   H-trees: over the junctions of each half, where the broadcast trees' junctions stand
#   drops: one beside each tile's clock pin, fed from the junction of its column
#   registers: every other sink goes to the nearest junction, and a register root at
#     the middle of them takes them, for the tree builder to fill in below
# The branch point divides the trunk so that both halves are equally long from it, their
# H-trees included. The H-trees run the given offset above the channels' middle, clear of
# the broadcast buses. Returns the register roots' nets.
proc build_clock_tree {port plan masters hop offset span} {
  set top [ord::get_db_block]
  set bterm [$top findBTerm $port]
  set port_box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [microns_of [$port_box xCenter]]
  set port_y [microns_of [$port_box yCenter]]
  set clock_net [$bterm getNet]
  set columns [dict get $plan columns]
  set trunk_x [lindex $columns [dict get $plan middle]]

  # Junctions of each half, as {column x}, at every column whether it holds a tile of
  # that half or not, since the registers beside the slope macros and the keep-out hang
  # on them too; and the centre of each half's H-tree
  set leaves [dict create]
  foreach half {north south} {
    set column 0
    foreach x $columns {
      dict lappend leaves $half [list $column $x]
      incr column
    }
  }
  set centres [dict create]
  foreach half {north south} {
    dict set leaves $half [lsort -real -index 1 [dict get $leaves $half]]
    set xs [lmap leaf [dict get $leaves $half] { lindex $leaf 1 }]
    dict set centres $half [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] \
      [expr {[dict get $plan bus_$half] + $offset}] [expr {([lindex $xs end] - [lindex $xs 0]) / 2}]]
  }
  lassign [dict get $centres north] north_x north_y north_reach
  lassign [dict get $centres south] south_x south_y south_reach
  set branch_y [expr {(abs($north_x - $trunk_x) + $north_y + $north_reach - abs($south_x - $trunk_x) + $south_y - $south_reach) / 2}]
  set branch_y [expr {min(max($branch_y, $south_y), $north_y)}]

  # Root and trunk
  set root [clock_buffer root [dict get $masters trunk] $port_x $port_y $clock_net]
  set sinks [lmap iterm [$clock_net getITerms] { if {[[$iterm getInst] getName] eq "clock_root"} continue; set iterm }]
  set feed [clock_run trunk [dict get $masters trunk] [list $port_x $port_y] [list $trunk_x $branch_y] x $root $hop]
  set branch [clock_buffer branch [dict get $masters trunk] $trunk_x $branch_y $feed]

  # Halves and their H-trees
  set ::clock_junctions [dict create]
  set ::clock_roots [dict create]
  foreach half {north south} {
    lassign [dict get $centres $half] centre_x centre_y
    set net [clock_run ${half} [dict get $masters trunk] [list $trunk_x $branch_y] [list $centre_x $centre_y] y $branch $hop]
    dict for {column net} [clock_h_tree ${half}_h [dict get $leaves $half] $centre_y $net [dict get $masters trunk] $hop] {
      dict set ::clock_junctions $half,$column [list $net [lindex $columns $column] $centre_y]
    }
  }

  # Sinks: each tile's clock pin onto a drop of its own beside it, fed from its junction,
  # which keeps the edge at the pin sharp; the registers to the nearest junction
  set groups [dict create]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[[$inst getMaster] getName] eq $::tile_master} {
      lassign [dict get $::clock_junctions [join [dict get $plan tiles [$inst getName]] ,]] net x
      set pin_y [microns_of [[$iterm getBBox] yCenter]]
      $iterm connect [clock_buffer drop_[string map {u_tile_ {}} [$inst getName]] [dict get $masters drop] $x $pin_y $net]
    } else {
      set box [$inst getBBox]
      dict lappend groups [nearest_junction $box],[region_at $box] $iterm
    }
  }

  # A register root at the middle of each group of registers, one group for each junction
  # and unit region, split further where it spans more than a cluster, and reached by a
  # run of repeaters from the junction, first along the bus, which keeps it out of the
  # keep-out. The run's repeaters stand half a hop apart, so that its delay is mostly the
  # cells' and follows the pads' from corner to corner. The tree builder fills in below
  # each root.
  set roots {}
  set parts [dict create]
  dict for {group iterms} $groups {
    set index 0
    foreach part [split_cluster $iterms $span] {
      dict set parts $group,$index $part
      incr index
    }
  }
  dict for {group iterms} $parts {
    lassign [split $group ,] half column region index
    if {$index > 0 || [dict exists $parts $half,$column,$region,1]} { append region _$index }
    lassign [dict get $::clock_junctions $half,$column] net x y
    set centre_x 0.0
    set centre_y 0.0
    foreach iterm $iterms {
      set centre_x [expr {$centre_x + [microns_of [[[$iterm getInst] getBBox] xCenter]] / [llength $iterms]}]
      set centre_y [expr {$centre_y + [microns_of [[[$iterm getInst] getBBox] yCenter]] / [llength $iterms]}]
    }
    set label registers_${half}_${column}_$region
    set feed [clock_run ${label}_run [dict get $masters trunk] [list $x $y] [list $centre_x $centre_y] x $net [expr {$hop / 2}]]
    set root [clock_buffer $label [dict get $masters drop] $centre_x $centre_y $feed]
    dict set ::clock_roots $label [list $feed $centre_x $centre_y]
    foreach iterm $iterms { $iterm connect $root }
    lappend roots $root
  }
  return $roots
}

# Halves of a group of pins, split at the middle of its longer side, until each part
# spans no more than the given width
proc split_cluster {iterms span} {
  set xs [lmap iterm $iterms { microns_of [[[$iterm getInst] getBBox] xCenter] }]
  set ys [lmap iterm $iterms { microns_of [[[$iterm getInst] getBBox] yCenter] }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span || [llength $iterms] < 2} { return [list $iterms] }
  set keys [expr {$width >= $height ? $xs : $ys}]
  set order [lsort -real -indices $keys]
  set half [expr {[llength $order] / 2}]
  set low [lmap index [lrange $order 0 $half-1] { lindex $iterms $index }]
  set high [lmap index [lrange $order $half end] { lindex $iterms $index }]
  concat [split_cluster $low $span] [split_cluster $high $span]
}

proc nearest_junction {box {points ""}} {
  if {$points eq ""} { set points $::clock_junctions }
  set x [microns_of [$box xCenter]]
  set y [microns_of [$box yCenter]]
  set best ""
  dict for {junction point} $points {
    lassign $point net point_x point_y
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $junction] }
  }
  lindex $best 1
}

# The unit region that a cell lies in, or open
proc region_at {box} {
  foreach region [[ord::get_db_block] getRegions] {
    set bound [lindex [$region getBoundaries] 0]
    if {[$box xCenter] >= [$bound xMin] && [$box xCenter] <= [$bound xMax] &&
        [$box yCenter] >= [$bound yMin] && [$box yCenter] <= [$bound yMax]} { return [$region getName] }
  }
  return open
}
# Each SRAM clock pin gets a buffer of its own beside it, fed where the nearest register
# root is, so that its delay can be set apart from the registers'.
proc hang_srams {iterms master} {
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set root [nearest_junction [$inst getBBox] $::clock_roots]
    lassign [dict get $::clock_roots $root] net
    set label sram_[string map {. _} [$inst getName]]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect [clock_buffer $label $master [microns_of [$box xCenter]] [microns_of [$box yCenter]] $net]
    $net setDoNotTouch $kept
  }
}

# The tile's own insertion delay at a corner, from its timing view: midway between its
# earliest and latest register (min_clock_tree_path and max_clock_tree_path), at the slew
# that its clock pin sees
proc tile_insertion {view slew} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set at [string first {pin("clk")} $text]
  if {$at < 0} { error "no clk pin in $view" }
  set tables {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind;" $text $at]
    if {$start < 0} { error "no $kind in $view" }
    regexp -start $start {cell_rise\((\w+)\)[^"]*"([^"]+)"} $text -> template values
    set table [string first "lu_table_template($template)" $text]
    regexp -start $table {index_1\("([^"]+)"} $text -> index
    lappend tables [split $index ,] [split $values ,]
  }
  lassign $tables index low - high
  set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
  for {set i 0} {$i < [llength $index] - 2 && [lindex $index $i+1] < $slew} {incr i} {}
  set share [expr {($slew - [lindex $index $i]) / ([lindex $index $i+1] - [lindex $index $i])}]
  set min [expr {[lindex $low $i] + $share * ([lindex $low $i+1] - [lindex $low $i])}]
  set max [expr {[lindex $high $i] + $share * ([lindex $high $i+1] - [lindex $high $i])}]
  expr {($min + $max) / 2}
}

# Late clock arrival at a pin, as the timer has it now
proc clock_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# One buffer of the given master in front of an input pin, placed at its cell
proc pad_before {pin master} {
  set top [ord::get_db_block]
  lassign [split $pin /] inst_name term_name
  set inst [$top findInst $inst_name]
  set iterm [$inst findITerm $term_name]
  set count 0
  while {[$top findInst [set name clock_pad_[$inst getName]_$count]] ne "NULL"} { incr count }
  set net [$iterm getNet]
  set pad [odb::dbInst_create $top [[ord::get_db] findMaster $master] $name]
  $pad setLocation {*}[$inst getLocation]
  $pad setPlacementStatus PLACED
  foreach group [list [$inst getGroup]] {
    if {$group ne "NULL"} { $group addInst $pad }
  }
  # The planned tree is kept from repair, so its nets are opened for the edit.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  [$pad findITerm A] connect $net
  set output [odb::dbNet_create $top clock_net_[string range $name 6 end]]
  $output setSigType CLOCK
  [$pad findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
  $net setDoNotTouch $kept
  $inst setDoNotTouch $kept
  $output setDoNotTouch $kept
  $pad setDoNotTouch $kept
  lappend ::clock_buffers $pad
  lappend ::clock_nets $output
}

# Mean late arrival at the loads of a buffer's output
proc mean_arrival_below {inst} {
  set top [ord::get_db_block]
  set total 0.0
  set count 0
  foreach iterm [[[[$top findInst $inst] findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set total [expr {$total + [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]}]
    incr count
  }
  expr {$total / $count}
}

# Mean late arrival at the registers below a register root, through the tree under it
proc mean_register_arrival {root} {
  set total 0.0
  set count 0
  set pending [list [[[ord::get_db_block] findInst $root] findITerm Y]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending driver]
    foreach iterm [[$driver getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending $output
      } else {
        set total [expr {$total + [clock_arrival [$inst getName]/[[$iterm getMTerm] getName]]}]
        incr count
      }
    }
  }
  expr {$total / $count}
}

# Pads bring the drops, the register roots and the SRAMs' buffers to one aim: the
# tiles' registers, which clock the tile's own insertion delay (from its slow view) after
# its clock pin, the top's registers and the SRAMs at the same time. The aim is the latest of them, since
# pads can only delay. Each round times the tree anew and adds one pad in front of every
# buffer that is short by more than the tolerance, which must exceed a pad's delay.
proc balance_clock {master view tolerance rounds} {
  set top [ord::get_db_block]
  set kinds [dict create]
  foreach inst [$top getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_drop_\d+$} $name]} { dict set kinds $name drop }
    if {[regexp {^clock_registers_(north|south)_\d+_[a-z0-9_]+$} $name] && ![string match *_run_* $name]} { dict set kinds $name registers }
    if {[regexp {^clock_sram_} $name]} { dict set kinds $name sram }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    dict for {inst kind} $kinds {
      switch $kind {
        drop {
          set pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $inst/Y]] -filter "direction == input"] 0]
          dict set arrivals $inst [expr {[mean_arrival_below $inst] + [tile_insertion $view [get_property $pin slew_max_rise]]}]
        }
        registers { dict set arrivals $inst [mean_register_arrival $inst] }
        sram { dict set arrivals $inst [mean_arrival_below $inst] }
      }
    }
    set aim [tcl::mathfunc::max {*}[dict values $arrivals]]
    set spread [expr {$aim - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
    set padded 0
    dict for {inst arrival} $arrivals {
      if {$aim - $arrival > $tolerance} {
        pad_before $inst/A $master
        incr padded
      }
    }
    puts [format "clock balance round %d: aim %.1f ps, spread %.1f ps, %d pads" $round $aim $spread $padded]
    if {$padded == 0} break
  }
}

