# Flat timing of seaspray_top with every tile by its own netlist and parasitics, one mode and corner a session

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "$name is not set"
}

proc need {path what} {
  if {![file readable $path] || [file size $path] == 0} { error "missing $what: $path" }
  return $path
}

# Output of a command, echoed to the log
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} { error $message }
  return $output
}

proc warnings {output} {
  regexp -all -line -inline {^Warning.*$} $output
}

# Every warning while reading parasitics fails the run. A reader that cannot resolve a
# node name drops that part of the net and warns, and the net then times too fast.
proc read_parasitics {args} {
  set found [warnings [captured [list read_spef {*}$args]]]
  if {[llength $found]} {
    error "[llength $found] warnings reading [lindex $args end], first: [lindex $found 0]"
  }
}

proc ps {seconds} { sta::time_sta_ui $seconds }

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top_netlist [need [setting FLAT_TOP_NETLIST] "top netlist"]
set tile_netlist [need [setting FLAT_TILE_NETLIST] "tile netlist"]
set top_spef [need [setting FLAT_TOP_SPEF] "top SPEF"]
set tile_spef [need [setting FLAT_TILE_SPEF] "tile SPEF"]
set routes [need [setting FLAT_ROUTES] "route lengths"]
set sdc [need constraints/seaspray_top.$mode.sdc "SDC of mode $mode"]
set report [setting FLAT_REPORT]
set paths_report [file rootname $report]_paths.txt
sta::set_thread_count [setting FLAT_THREADS 1]
set tile_master seaspray_tile

# Tiles whose slots share an edge with the keep-out's two slots (row 1, columns 1 and 2)
# in the floorplan's band table
set keepout_tiles {u_tile_03 u_tile_04 u_tile_10 u_tile_14 u_tile_15}

# Libraries of the corner; the SRAMs have their typical view only
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
  read_liberty [need $nldm/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz library]
  read_liberty [need $nldm/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz library]
  read_liberty [need $nldm/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz library]
  read_liberty [need $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib library]
  read_liberty [need $nldm/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz library]
}
read_liberty [need $nldm/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz library]
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_liberty [need $nldm/$macro.lib library]
}

# Netlists, the tile as a module
read_verilog $tile_netlist
read_verilog $top_netlist
set found [warnings [captured {link_design -no_black_boxes seaspray_top}]]
if {[llength $found]} { error "linking: [llength $found] warnings, first: [lindex $found 0]" }
set tiles [lsort [lmap cell [get_cells -filter "ref_name == $tile_master" *] { get_full_name $cell }]]
if {[llength $tiles] != 16} { error "[llength $tiles] instances of $tile_master, not 16" }
foreach tile $tiles {
  if {![get_property [get_cells $tile] is_hierarchical]} { error "$tile is not linked to the tile's netlist" }
}

# Parasitics, the top's and each tile's own by instance
read_parasitics $top_spef
foreach tile $tiles {
  read_parasitics -path $tile $tile_spef
}

# Every driver with a load must be annotated. Drivers on a net of their own (unused
# outputs of adders and such) have no wire and are listed by the report too, so they are
# counted apart.
set listing [captured {report_parasitic_annotation -report_unannotated}]
set counts {}
set section ""
set unloaded 0
set open {}
foreach line [split $listing \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
    set section $kind
  } elseif {[regexp {^  \S+$} $line] && $section eq "partially unannotated"} {
    # the driver's loads without parasitics, listed under it
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "annotation report names $name, which is no pin" }
    set net [get_nets -quiet -of_objects $pin]
    if {$section eq "unannotated" && ($net in {"" NULL}
        || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1)} {
      incr unloaded
    } else {
      lappend open "$section $name"
    }
  } elseif {[string trim $line] ne ""} {
    error "annotation report line not understood: $line"
  }
}
if {[dict size $counts] != 2} { error "annotation report lacks its counts" }
if {[dict get $counts unannotated] + [dict get $counts "partially unannotated"] != $unloaded + [llength $open]} {
  error "annotation report lists [expr {$unloaded + [llength $open]}] drivers against its counts $counts"
}
if {[llength $open]} {
  error "[llength $open] drivers with unannotated parasitics, first: [lrange $open 0 4]"
}

# Constraints, routed and with propagated clocks
set ::clock_tree_built 1
set output [captured [list read_sdc $sdc]]
set_propagated_clock [all_clocks]

# The SDC stops setup at the tiles' scan inputs, which are endpoints only where the tile
# is a Liberty cell. Here those pins are hierarchical and the reader warns, so the same
# exception is set through them, to the tiles' first scan flops. Any other warning fails.
set lines [split [read [set handle [open $sdc]]] \n]
close $handle
set through {}
foreach warning [warnings $output] {
  if {![regexp {line (\d+), '([^']+)' is not a valid endpoint\.$} $warning -> number name]
      || ![string match "set_false_path -setup -to*" [lindex $lines $number-1]]
      || [lsearch $tiles [lindex [split $name /] 0]] < 0
      || ![get_property [get_pins $name] is_hierarchical]} {
    error "reading $sdc: $warning"
  }
  lappend through $name
}
if {[llength $through]} {
  set_false_path -setup -through [get_pins $through]
}

# The kit's clock gate gives its falling output a 'when' condition and its rising one
# none. Where case analysis holds SE high (shift mode) the timer keeps the conditional arc
# and drops the other, so every register behind the gate loses its rising clock. SE is set
# unknown at those gates, which keeps GCLK following CLK on both edges, as it does with SE
# high.
set opened {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set enable [get_pins [get_full_name $cell]/SE]
  if {[sta::pin_sim_logic_value $enable] eq "1"} { lappend opened $enable }
}
if {[llength $opened]} {
  set_logic_dc $opened
}

# Totals
set figures [dict create]
dict set figures setup_wns_ps [ps [sta::worst_slack_cmd max]]
dict set figures setup_tns_ps [ps [sta::total_negative_slack_cmd max]]
dict set figures hold_wns_ps [ps [sta::worst_slack_cmd min]]
dict set figures hold_tns_ps [ps [sta::total_negative_slack_cmd min]]

# Worst paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2 > $paths_report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2 >> $paths_report

# Skew of clk across the compute domain: the flops in the tiles and at the top and the
# SRAMs' clock pins, each at its arrival midway between early and late
set sinks {tile {} top {} sram {}}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[lsearch $tiles [lindex [split $name /] 0]] >= 0} {
    set group tile
  } elseif {[string match fake* [get_property $cell ref_name]]} {
    set group sram
  } else {
    set group top
  }
  dict lappend sinks $group [list $name [expr {($late + $early) / 2}]]
}
set all {}
set skew_table {}
dict for {group members} $sinks {
  if {![llength $members]} { error "no $group sinks on clk" }
  set members [lsort -real -index 1 $members]
  lappend all {*}$members
  set times [lmap member $members { lindex $member 1 }]
  lappend skew_table [format "%-5s %7d %8.1f %8.1f %8.1f  %s  %s" $group [llength $members] [lindex $times 0] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] [lindex $members 0 0] [lindex $members end 0]]
}
set all [lsort -real -index 1 $all]
dict set figures clk_skew_ps [expr {[lindex $all end 1] - [lindex $all 0 1]}]

# Route lengths from the top's DEF, with the tiles' outlines and the keep-out
set net_of {}
set keepouts {}
set outlines {}
set handle [open $routes]
while {[gets $handle line] >= 0} {
  set words [split $line]
  switch [lindex $words 0] {
    net {
      foreach pin [lrange $words 3 end] { dict set net_of $pin [lrange $words 1 2] }
    }
    keepout { lappend keepouts [lrange $words 1 4] }
    block { dict set outlines [lindex $words 1] [lrange $words 2 5] }
    default { error "$routes: line not understood: $line" }
  }
}
close $handle
if {![llength $keepouts]} { error "$routes holds no keep-out" }

# Gap between two boxes, edge to edge
proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0.0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0.0, max($by0 - $ay1, $ay0 - $by1))}]
  expr {hypot($dx, $dy)}
}

# Top-level nets of a path into a tile: the net that reaches the tile's pin, and the
# routed length of every top-level net on the path, each counted whole with its branches
proc path_nets {path_end tile} {
  global net_of
  set last ""
  set total 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[string match $tile/* $name]} break
    if {[get_property $pin direction] ne "output" && [get_property $pin direction] ne "input"} continue
    set is_port [expr {[get_ports -quiet $name] ne ""}]
    if {($is_port && [get_property $pin direction] eq "input")
        || (!$is_port && [get_property $pin direction] eq "output")} {
      if {![dict exists $net_of $name]} { error "no routed net at $name in the DEF" }
      set total [expr {$total + [lindex [dict get $net_of $name] 1]}]
      set last $name
    }
  }
  if {$last eq ""} { error "no top-level driver on the path into $tile" }
  list {*}[dict get $net_of $last] $total
}

# Stall and weight broadcast at each tile, and hold from the tile into its own bank's SRAM
set broadcast {stall stall weight {tap_weight* tap_source* tap_control*}}
set tile_rows {}
foreach tile $tiles {
  if {![dict exists $outlines $tile]} { error "$tile has no outline in $routes" }
  set clearance [tcl::mathfunc::min {*}[lmap box $keepouts { gap [dict get $outlines $tile] $box }]]
  set row [list $tile [expr {$tile in $keepout_tiles ? "beside" : "-"}] $clearance]
  dict for {kind ports} $broadcast {
    set pins [get_pins [lmap port $ports { string cat $tile/ $port }]]
    set ends [find_timing_paths -through $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "no $kind path into $tile" }
    set end [lindex $ends 0]
    lassign [path_nets $end $tile] net length total
    lappend row [get_property $end slack] $net $length $total [get_full_name [get_property $end endpoint]]
  }
  regsub {u_tile_} $tile u_bank_ bank
  set macro [get_cells -quiet $bank.u_macro]
  if {$macro eq ""} { error "no SRAM $bank.u_macro beside $tile" }
  set ends [find_timing_paths -through [get_pins $tile/bank_wr_*] -to [get_pins -of_objects $macro] -path_delay min \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { error "no hold path from $tile into $bank.u_macro" }
  lappend row [get_property [lindex $ends 0] slack]
  lappend tile_rows $row
}
foreach {kind index} {stall 3 weight 8} {
  dict set figures ${kind}_worst_ps [tcl::mathfunc::min {*}[lmap row $tile_rows { lindex $row $index }]]
}
dict set figures bank_hold_worst_ps [tcl::mathfunc::min {*}[lmap row $tile_rows { lindex $row end }]]

# Report
set handle [open $report w]
puts $handle "flat timing of seaspray_top, mode $mode, corner $corner"
puts $handle "top netlist $top_netlist"
puts $handle "tile netlist $tile_netlist"
puts $handle "top SPEF $top_spef"
puts $handle "tile SPEF $tile_spef, read under each of [llength $tiles] instances"
puts $handle "parasitics: every driver with a load annotated; $unloaded drivers have none"
if {[llength $opened]} {
  puts $handle "clock gates with SE held high by the case analysis, timed with SE unknown: [llength $opened]"
}
if {[llength $through]} {
  puts $handle "setup stopped through [llength $through] tile scan input pins, as the SDC stops it at them"
}
puts $handle ""
dict for {name value} $figures {
  puts $handle [format "figure %-20s %10.1f" $name $value]
}
puts $handle ""
puts $handle "clk sinks (ps): group, count, earliest, mean, latest, earliest pin, latest pin"
puts $handle [join $skew_table \n]
puts $handle ""
puts $handle "Setup slack (ps) of the stall and the weight broadcast into each tile, the routed length (um)"
puts $handle "of the top net at the tile's pin and of all top nets on the path, the tile's gap to the"
puts $handle "keep-out (um), and hold slack (ps) from the tile into its own bank's SRAM"
puts $handle [format "%-10s %-7s %6s %8s %-28s %7s %7s %8s %-28s %7s %7s %8s" tile keepout gap \
  stall "stall net" length path weight "weight net" length path sram_hold]
foreach row $tile_rows {
  lassign $row tile mark clearance stall stall_net stall_length stall_path stall_end \
    weight weight_net weight_length weight_path weight_end hold
  puts $handle [format "%-10s %-7s %6.1f %8.1f %-28s %7.1f %7.1f %8.1f %-28s %7.1f %7.1f %8.1f" $tile $mark $clearance \
    $stall $stall_net $stall_length $stall_path $weight $weight_net $weight_length $weight_path $hold]
}
puts $handle ""
puts $handle "Endpoints of those paths"
foreach row $tile_rows {
  puts $handle "[lindex $row 0] stall [lindex $row 7] weight [lindex $row 12]"
}
close $handle
puts "flat timing $mode $corner: [dict get $figures setup_wns_ps] ps setup, [dict get $figures hold_wns_ps] ps hold"
