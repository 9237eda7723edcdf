# seaspray_top timing ECO on the routed layout: setup, hold and limit misses on extracted wires
source flow/seaspray_top/setup.tcl
source flow/seaspray_top/broadcast.tcl
source flow/seaspray_top/routing.tcl
source flow/seaspray_top/clock.tcl
source flow/seaspray_top/clock_spread.tcl
load_stage $build route
set ::clock_tree_built 1
read_sdc $sdc_func
set_layout_rules
keep_tree_layers

# Misses on extracted parasitics, with the SDC read again for the port budgets
# Limits are counted with the test ports free, since the timer skips the nets that case
# analysis holds, and sign-off does not.
set test_ports {scan_en test_mode}
proc limit_violations {} {
  global test_ports
  unset_case_analysis [get_ports $test_ports]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  set_case_analysis 0 [get_ports $test_ports]
  return $count
}
# Sign-off's timing of top_8 read hold at the fast corner 3.4 ps below this stage's, so
# hold is repaired wherever it falls under 8 ps.
set eco_hold_floor 8
# Sign-off's timing of top_8 read the weight memory's paths 7.6 ps later than this stage's
# own figures, and that of top_9 read the slope reader's worst path 27.9 ps later
# (u_reader.data_half to beat_data[204]: -14.1 ps there, +13.8 ps here), so setup is
# repaired to a margin of 30 ps.
set eco_setup_margin 30
# Sign-off's extraction of top_13 read u_tile_11/rhs_data[50] at 321 ps where this stage
# read it within the cells' 320 ps limit, so slews were mended to 3% below it (310 ps).
# Sign-off of top_16 then read six nets at 321 to 331.6 ps that this stage held under
# 310 ps, up to 7% above its figures, so slews are mended to 290 ps, 9% below the limit.
set eco_max_slew 290
# Sign-off of top_16 read hold on slope_data[57] into the ingress buffer at -1.9 ps at the
# fast corner, where this stage and the final one read +9.3 ps: on paths from the input
# ports sign-off runs 11 ps below the flow. The inputs' least delay is therefore taken
# 15 ps earlier while the ECO judges and repairs hold, and the SDC's own budgets are read
# again for the stage's reports.
set eco_input_hold_margin 15
proc tighten_input_hold {margin} {
  set clk_inputs [get_ports {slope_valid slope_data* slope_last est_ready frame_start}]
  set hclk_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
  for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_inputs [get_ports "scan_in\[$chain\]"]
  }
  lappend hclk_inputs [get_ports {scan_in[15]}]
  set_input_delay {*}$::outside_clk -min [expr {-$margin}] $clk_inputs
  set_input_delay {*}$::outside_hclk -min [expr {-$margin}] $hclk_inputs
  return [expr {[llength $clk_inputs] + [llength $hclk_inputs]}]
}
proc extracted_misses {} {
  global platform sdc_func eco_hold_floor
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  read_sdc $sdc_func
  set_max_transition $::eco_max_slew [current_design]
  tighten_input_hold $::eco_input_hold_margin
  dict create \
    setup [expr {[worst_slack -max -corner slow] < $::eco_setup_margin}] \
    hold [expr {[worst_slack -min -corner fast] < $eco_hold_floor}] \
    limits [limit_violations]
}
set misses [extracted_misses]
file delete $reports/eco_before.txt
report_timing_summary $reports/eco_before.txt
set handle [open $reports/eco_before.txt a]
puts $handle "limit_violations [dict get $misses limits]"
close $handle

# Limit misses: the pins that miss a slew, capacitance or fanout limit, read from the
# timer's report with the test ports free; a line that is not understood stops the stage.
proc limit_violator_pins {} {
  global test_ports
  unset_case_analysis [get_ports $test_ports]
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set_case_analysis 0 [get_ports $test_ports]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*$|^max (slew|capacitance|fanout)$|^Pin\s+Limit|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> pin]} {
      error "limit report line not understood: '$line'"
    }
    if {[lsearch -exact $pins $pin] < 0} { lappend pins $pin }
  }
  return $pins
}

# The next larger cell of the same kind and threshold flavour (ASAP7 names a cell's
# function, then its drive after an x, then its flavour), or "" at the largest.
proc next_drive {master} {
  set pattern {^(.+?)x(p?[0-9][0-9a-z]*)_(ASAP7_75t_[A-Z]+)$}
  if {![regexp $pattern $master -> kind drive flavour]} { return "" }
  # Each corner's library holds the cell, with the same area.
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set best ""
  set best_area 0
  foreach cell [get_lib_cells */${kind}x*_$flavour] {
    set name [get_name $cell]
    if {![regexp $pattern $name -> other_kind other_drive other_flavour]} continue
    if {$other_kind ne $kind || $other_flavour ne $flavour} continue
    # The layout rules bar the fractional drives (xp33, x1p5 and the like).
    if {[string first p $other_drive] >= 0} continue
    set cell_area [get_property $cell area]
    if {$cell_area <= $area} continue
    if {$best eq "" || $cell_area < $best_area} {
      set best $name
      set best_area $cell_area
    }
  }
  return $best
}

# Manhattan distance in um between two pins' places
proc pin_distance_um {from to} {
  set block [ord::get_db_block]
  set places {}
  foreach pin [list $from $to] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "pin '$name' names no instance" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "pin '$name' is not a pin of [$inst getName]" }
    lassign [$iterm getAvgXY] - x y
    lappend places $x $y
  }
  lassign $places x0 y0 x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
}
# In run top_19, the routed limit rounds grew load_slew41471 (driving 186 um across the
# slope unit's fence) three times to BUFx24, and its two loads still read 341 ps here and
# 332 ps at sign-off. A load further than this from its driver gets a buffer at once.
set mend_wire_um 150

# Each round grows the driver of every net with a limit miss by one size, the planned
# trees' buffers too (they keep their place and their dont_touch). Misses whose driver is
# a port, a block or the largest size stay and are listed.
set grown_firm {}
proc refirm_grown {} {
  foreach inst $::grown_firm { $inst setPlacementStatus FIRM }
}
proc upsize_limit_drivers {rounds} {
  set upsized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [limit_violator_pins]
    if {[llength $pins] == 0} break
    set grown {}
    set stuck {}
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        lappend stuck "$name (a port)"
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      }
      if {[llength $driver] != 1} {
        lappend stuck "$name (driven by a port or [llength $driver] pins)"
        continue
      }
      set inst [get_cells -of_objects $driver]
      set inst_name [get_name $inst]
      # A load far along its wire is buffered at once: growing the driver does not mend
      # a slew that the wire makes.
      if {[get_property $pin direction] eq "input"} {
        set wire [pin_distance_um $driver $pin]
        if {$wire > $::mend_wire_um} {
          lappend stuck [format "%s (%.0f um from driver %s)" $name $wire $inst_name]
          if {[lsearch -exact $::stuck_loads $name] < 0} { lappend ::stuck_loads $name }
          continue
        }
      }
      if {[lsearch -exact $grown $inst_name] >= 0} continue
      set master [get_name [lindex [get_lib_cells -of_objects $inst] 0]]
      set bigger [next_drive $master]
      if {$bigger eq "" || [[[ord::get_db_block] findInst $inst_name] getMaster] eq "NULL"
          || [[[[ord::get_db_block] findInst $inst_name] getMaster] isBlock]} {
        lappend stuck "$name (driver $inst_name, $master)"
        if {[get_property $pin direction] eq "input" && [lsearch -exact $::stuck_loads $name] < 0} {
          lappend ::stuck_loads $name
        }
        continue
      }
      set db_inst [[ord::get_db_block] findInst $inst_name]
      set kept [$db_inst isDoNotTouch]
      if {$kept} { unset_dont_touch $inst }
      replace_cell $inst $bigger
      if {$kept} { set_dont_touch $inst }
      # A grown tree buffer may now overlap its neighbours: it is legalized with the rest
      # and made firm again after (refirm_grown).
      if {[$db_inst getPlacementStatus] eq "FIRM"} {
        $db_inst setPlacementStatus PLACED
        lappend ::grown_firm $db_inst
      }
      lappend grown $inst_name
      incr upsized
    }
    puts "limit round $round: [llength $pins] pins miss, [llength $grown] drivers grown"
    if {[llength $stuck]} { puts "limit misses left as they are: [join $stuck {; }]" }
    if {[llength $grown] == 0} break
  }
  return $upsized
}

# Limit misses that a larger driver cannot mend: the input pins at the far end of a long
# wire whose driver is already the largest of its kind (BUFx24 on the rhs_ trees' drops,
# 168 um from tile_10's pin in top_9) or has no larger size (FAx1). Each gets a buffer of
# its own on the way, half way along for a large driver and near the driver for a weak
# one, which legalization then moves onto a row.
set stuck_loads {}
set mend_buffer BUFx12f_ASAP7_75t_L
set mend_aims {}
# Distance in um from each mend buffer's aimed place to where legalization put it; each
# one over 30 um is listed in the log, and the largest goes into the stage's report.
set mend_move_limit 30
set mend_worst_move 0
proc mend_moves {} {
  set block [ord::get_db_block]
  set worst 0
  foreach aim $::mend_aims {
    lassign $aim name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "mend buffer $name is gone" }
    set box [$inst getBBox]
    set moved [expr {(abs([$box xMin] / 1000.0 - $x) + abs([$box yMin] / 1000.0 - $y))}]
    if {$moved > $worst} { set worst $moved }
    if {$moved > $::mend_move_limit} {
      puts [format "mend buffer %s stands %.1f um from its aim (%.1f, %.1f)" $name $moved $x $y]
    }
  }
  if {$worst > $::mend_worst_move} { set ::mend_worst_move $worst }
  return $worst
}
# free_repair_buffers gives every numbered buffer the group of the fence where it
# stands; the mend buffers take that of the fence that holds their aimed place.
proc regroup_mends {} {
  set block [ord::get_db_block]
  foreach aim $::mend_aims {
    lassign $aim name - - group_name
    if {$group_name eq ""} continue
    set group [$block findGroup $group_name]
    set inst [$block findInst $name]
    if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
  }
}
# The group of the fence that holds a place in um, or NULL
proc fence_group_at {x y} {
  set block [ord::get_db_block]
  set dbu_x [expr {round($x * 1000)}]
  set dbu_y [expr {round($y * 1000)}]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$dbu_x >= [$box xMin] && $dbu_x <= [$box xMax] && $dbu_y >= [$box yMin] && $dbu_y <= [$box yMax]} {
        set groups [$region getGroups]
        if {[llength $groups] != 1} { error "fence [$region getName] has [llength $groups] groups" }
        return [lindex $groups 0]
      }
    }
  }
  return NULL
}
proc buffer_stuck_loads {} {
  set block [ord::get_db_block]
  set inserted 0
  foreach name $::stuck_loads {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "limit pin '$name' names no instance" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "limit pin '$name' is not a pin of [$inst getName]" }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "limit pin $name: net [$net getName] has no driving cell, left as it is"
      continue
    }
    lassign [$iterm getAvgXY] - load_x load_y
    lassign [$driver getAvgXY] - driver_x driver_y
    set driver_master [[$driver getInst] getMaster]
    set share [expr {[string match BUF* [$driver_master getName]] ? 0.5 : 0.15}]
    set x [expr {($driver_x + $share * ($load_x - $driver_x)) / 1000.0}]
    set y [expr {($driver_y + $share * ($load_y - $driver_y)) / 1000.0}]
    # A planned tree's nets and buffers are dont_touch: the net, and a buffer that is the
    # load, are freed for the insertion and kept again after it.
    set kept [$net isDoNotTouch]
    set load_kept [$inst isDoNotTouch]
    set sta_net [get_nets [$net getName]]
    set sta_load [get_cells [$inst getName]]
    if {$kept} { unset_dont_touch $sta_net }
    if {$load_kept} { unset_dont_touch $sta_load }
    set buffer [insert_buffer -buffer_cell $::mend_buffer -load_pins [get_pins $name] \
      -location [list $x $y] -buffer_name slew_mend -net_name slew_mend_net]
    if {$load_kept} { set_dont_touch $sta_load }
    if {$kept} {
      set_dont_touch $sta_net
      set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
    }
    # The buffer joins the group of the unit whose fence holds its aimed place, so that
    # legalization keeps it there; an aim outside every fence joins no group. Outside the
    # group, legalization pushes a buffer out of the fence: in run top_18a, buffers aimed
    # into the slope unit's fence at (93.7, 130.7) landed up to 450 um away, and the slew
    # at the last of them reached 441 ps. In run top_19 the load's own group was taken,
    # and mend buffers for loads east of the slope fence, aimed 25 um into it, stood at
    # its west edge.
    set db_buffer [$block findInst [get_name $buffer]]
    set group [fence_group_at $x $y]
    set group_name ""
    if {$group ne "NULL"} {
      $group addInst $db_buffer
      set group_name [$group getName]
    }
    lappend ::mend_aims [list [get_name $buffer] $x $y $group_name]
    puts [format "limit pin %s: buffer %s at (%.1f, %.1f), %.0f%% along the wire from %s" \
      $name [get_name $buffer] $x $y [expr {100 * $share}] [[$driver getInst] getName]]
    incr inserted
  }
  return $inserted
}

# Repair of setup and hold, only where they miss
# Cells are resized and buffered in place, then the router redoes the nets they touched.
# The planned trees stay as they are, since their cells and nets are dont_touch.
# Limit misses are not given to repair_design: on this routed top it buffered 9,123 nets
# for 48 limit misses, and the router's violations went from 3,030 to 6,156. The driver
# of each net that misses grows instead (upsize_limit_drivers).
set eco_hold_margin 10
# Hold repair keeps this much setup slack in hand. Without it, on run top_18's route the
# input paths' earlier least delay (eco_input_hold_margin) drew six hold buffers into
# slope_data[21]'s path to the ingress buffer, and setup ended at -9.2 ps.
set eco_hold_setup_guard 20
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set repaired 0
set upsized 0
set mended 0

# Clock spread on the routed wires
# The tree is balanced on the placement's estimate, and the routed wires spread it again:
# flat timing of top_13 read clk from 718.1 to 848.6 ps at SS across the compute domain
# (130.5 ps against 100), earliest at the slope wrappers' registers and latest in the
# tiles. Leaf nets of the top's tree that come early get pads in front of their driver
# (pad_routed_clock), here on the extracted wires, ahead of the repairs. With an aim of
# 95 ps (run top_16) this estimate read 99.0 ps after the pads and flat timing 102.0, so
# the aim is 90.
set clock_spread_aim 90
set clock_pad_delay 14
lassign [clock_spread $tile_views/seaspray_tile_slow.lib] latest earliest -
set clock_spread_before [expr {$latest - $earliest}]
puts [format "clock spread before the pads: %.1f ps (%.1f to %.1f)" $clock_spread_before $earliest $latest]
set clock_pads 0
set pad_clock [expr {$clock_spread_before > $clock_spread_aim}]

if {$pad_clock || [dict get $misses setup] || [dict get $misses hold] || [dict get $misses limits]} {
  set repaired 1
  remove_fillers
  global_route -start_incremental
  if {$pad_clock} {
    set clock_pads [pad_routed_clock $tile_views/seaspray_tile_slow.lib $clock_pad $clock_spread_aim $clock_pad_delay]
    puts "clock pads: $clock_pads"
  }
  if {$clock_pads > 0 || [dict get $misses setup]} { repair_timing -setup -setup_margin $eco_setup_margin }
  if {$clock_pads > 0 || [dict get $misses hold]} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_guard
  }
  if {[dict get $misses limits]} {
    set upsized [upsize_limit_drivers 5]
    set mended [buffer_stuck_loads]
  }
  puts "repair buffers that changed group: [free_repair_buffers]"
  regroup_mends
  detailed_placement
  puts [format "mend buffers: worst move %.1f um" [mend_moves]]
  refirm_grown
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 {*}[layout_hook detailed_route]
  filler_placement $fill_cells
  global_connect
  check_placement
}

# Router clean-up: the signal nets that the router's report names lose their wires and are
# routed again, once. In run top_9 the first detailed route stopped at 1,063 violations at
# the weight memory's pins, the route after the repairs left 172, and this round 75; a
# second round took them to 116, and the stage has no way back to the better state.
proc violating_nets {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name in {VDD VSS} || $name in $names} continue
    lappend names $name
  }
  return $names
}
set cleanup_rounds 0
set cleanup_limit 1
if {$repaired} {
  detailed_route -check_only -verbose 0 -output_drc $reports/eco_round0.rpt
  set count [router_violations $reports/eco_round0.rpt]
  for {set round 1} {$round <= $::cleanup_limit && $count > 0} {incr round} {
    set block [ord::get_db_block]
    set nets {}
    foreach name [violating_nets $reports/eco_round[expr {$round - 1}].rpt] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL"} { error "net '$name' of the router's report is not in the design" }
      lappend nets $net
    }
    if {[llength $nets] == 0} break
    global_route -start_incremental
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 {*}[layout_hook detailed_route]
    detailed_route -check_only -verbose 0 -output_drc $reports/eco_round$round.rpt
    set next [router_violations $reports/eco_round$round.rpt]
    puts "router clean-up round $round: [llength $nets] nets routed again, violations $count -> $next"
    set cleanup_rounds $round
    if {$next >= $count} break
    set count $next
  }
  global_connect
  check_placement
}

# Limit rounds on the routed wires: the route after the repairs can lengthen a wire past
# its limit (in run top_10, u_tile_06/rhs_data[85] at 327.5 ps against 319.9 ps, a pin that
# met its limit before the route), so the misses on the new wires get the same mending,
# and their nets are routed again. A round's route can move other wires in turn (in run
# top_16, one round left a stall tree net at 321.2 ps), so the rounds go on while misses
# remain, three at most.
set routed_limit_round_limit 3
set routed_limit_rounds 0
set routed_limit_misses 0
set routed_limit_counts {}
if {$repaired} {
  for {set round 1} {$round <= $routed_limit_round_limit} {incr round} {
    set misses [extracted_misses]
    set count [dict get $misses limits]
    if {$count == 0} break
    if {$round == 1} { set routed_limit_misses $count }
    lappend routed_limit_counts $count
    set routed_limit_rounds $round
    set ::stuck_loads {}
    remove_fillers
    global_route -start_incremental
    incr upsized [upsize_limit_drivers 2]
    incr mended [buffer_stuck_loads]
    puts "repair buffers that changed group: [free_repair_buffers]"
    regroup_mends
    detailed_placement
    puts [format "mend buffers: worst move %.1f um" [mend_moves]]
    refirm_grown
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 {*}[layout_hook detailed_route]
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -check_only -verbose 0 -output_drc $reports/eco_limit_round.rpt
    puts "routed limit round $round: $count misses, router violations after it [router_violations $reports/eco_limit_round.rpt]"
  }
}

save_stage $build eco

# Reports
detailed_route -check_only -verbose 0 -output_drc $reports/eco_check.rpt
set handle [open $reports/eco_area.txt w]
puts $handle "repaired $repaired"
puts $handle "limit_drivers_upsized $upsized"
puts $handle "limit_loads_buffered $mended"
puts $handle "router_cleanup_rounds $cleanup_rounds"
puts $handle "routed_limit_misses $routed_limit_misses"
puts $handle "routed_limit_rounds $routed_limit_rounds"
puts $handle "routed_limit_misses_by_round [join $routed_limit_counts ,]"
puts $handle [format "mend_worst_move_um %.1f" $mend_worst_move]
puts $handle [format "clock_spread_before_ps %.1f" $clock_spread_before]
puts $handle "clock_pads $clock_pads"
puts $handle [format "router_violations %d" [router_violations $reports/eco_check.rpt]]
puts $handle [format "wiring_faults %d" [check_wiring]]
close $handle
extracted_misses
# The reports below read the SDC's own input budgets.
read_sdc $sdc_func
lassign [clock_spread $tile_views/seaspray_tile_slow.lib] latest earliest -
set handle [open $reports/eco_area.txt a]
puts $handle [format "clock_spread_ps %.1f" [expr {$latest - $earliest}]]
close $handle
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/eco_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/eco_hold.txt
report_timing_summary $reports/eco_area.txt
set handle [open $reports/eco_area.txt a]
puts $handle "limit_violations [limit_violations]"
close $handle
unset_case_analysis [get_ports $test_ports]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.txt
set_case_analysis 0 [get_ports $test_ports]
report_broadcast $reports/eco_broadcast.txt slow
