# seaspray_top port buffers mended on the routed layout
# Sign-off wants a buffer between each port and the logic behind it. The port buffers of
# the placement stage do not hold through the repairs: in run top_23 the placement's
# timing repair hung an AND gate of the slope ingress back on the slope_valid port beside
# its port buffer, and scan_out[8] is driven by the last flop of its chain, whose QN also
# feeds the rhs_ bus. Here every data port whose net meets a cell that is not a buffer
# gets a buffer of its own, and the router then joins the changed nets.
source flow/seaspray_top/setup.tcl
source flow/seaspray_top/broadcast.tcl
source flow/seaspray_top/routing.tcl
load_stage $build eco
set ::clock_tree_built 1
read_sdc $sdc_func
set_layout_rules
keep_tree_layers

# Clock ports are left to the trees, and the test mode ports are held constant in every
# mode that sign-off times.
set exempt_ports {clk hclk scan_en test_mode}
# A mended input takes its logic loads behind the new buffer on a path that has already
# been closed, so the buffer is a fast one (top_26: a BUFx2 cost slope_last 34 ps).
set input_buffer BUFx4f_ASAP7_75t_SL
set output_buffer BUFx12f_ASAP7_75t_L
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

proc is_buffer_inst {inst} {
  set cell [lindex [get_lib_cells -of_objects [get_cells [$inst getName]]] 0]
  return [get_property $cell is_buffer]
}

# The ports that meet logic with no buffer between: an input whose net has a load other
# than a buffer, or an output whose driving cell is not a buffer. Each entry is {port
# direction pins}, with the input's logic loads or the output's driving pin.
proc unbuffered_ports {} {
  global exempt_ports
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $exempt_ports $name] >= 0} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set direction [$bterm getIoType]
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[is_buffer_inst $inst]} continue
      if {($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $pins]} { lappend found [list $name $direction $pins] }
  }
  return $found
}

set before [unbuffered_ports]
puts "ports that meet logic with no buffer: [llength $before]"
set block [ord::get_db_block]
set new_insts {}
if {[llength $before]} {
  remove_fillers
  global_route -start_incremental
  # Only the new buffers move in the legalization.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set changed_nets {}
  foreach entry $before {
    lassign $entry name direction pins
    set net [[$block findBTerm $name] getNet]
    if {$direction eq "INPUT"} {
      # The logic loads move behind a buffer at the first of them; buffers already on the
      # port stay on it.
      set first [$block findInst [file dirname [lindex $pins 0]]]
      set box [$first getBBox]
      set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
      set buffer [insert_buffer -buffer_cell $input_buffer -load_pins [get_pins $pins] \
        -location $location -buffer_name port_mend -net_name port_mend_net]
    } else {
      # The port moves behind a buffer beside its driver, which keeps its other loads.
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { error "output port $name has no driving cell" }
      set box [[$driver getInst] getBBox]
      set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
      # A planned tree's source net is dont_touch; it is freed for the insertion only.
      set kept [$net isDoNotTouch]
      if {$kept} { unset_dont_touch [get_nets [$net getName]] }
      set buffer [insert_buffer -buffer_cell $output_buffer -net [get_nets [$net getName]] \
        -location $location -buffer_name port_mend -net_name port_mend_net]
      # The driver's other loads go back in front of the buffer.
      set db_buffer [$block findInst [get_name $buffer]]
      set in_net [[$db_buffer findITerm A] getNet]
      set out_net [[$db_buffer findITerm Y] getNet]
      foreach iterm [$out_net getITerms] {
        set load [$iterm getInst]
        if {$load eq $db_buffer} continue
        # The tree's source inverter is dont_touch as well.
        set load_kept [$load isDoNotTouch]
        if {$load_kept} { $load setDoNotTouch 0 }
        $iterm disconnect
        $iterm connect $in_net
        if {$load_kept} { $load setDoNotTouch 1 }
      }
      foreach bterm [$in_net getBTerms] {
        $bterm disconnect
        $bterm connect $out_net
      }
      if {$kept} { set_dont_touch [get_nets [$in_net getName]] }
    }
    set db_buffer [$block findInst [get_name $buffer]]
    lappend new_insts $db_buffer
    foreach pin {A Y} { lappend changed_nets [[$db_buffer findITerm $pin] getNet] }
    puts [format "port %s (%s): buffer %s at (%.1f, %.1f) for %s" $name [string tolower $direction] \
      [get_name $buffer] {*}$location [join $pins {, }]]
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
  foreach net [lsort -unique $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/ports_drc.rpt -verbose 1 {*}[layout_hook detailed_route]
  filler_placement $fill_cells
  global_connect
  check_placement
}
set after [unbuffered_ports]
if {[llength $after]} { error "ports still meet logic with no buffer: [join [lmap entry $after { lindex $entry 0 }] {, }]" }

save_stage $build ports

# Reports
detailed_route -check_only -verbose 0 -output_drc $reports/ports_check.rpt
set handle [open $reports/ports_area.txt w]
puts $handle "ports_mended [llength $before]"
puts $handle [format "router_violations %d" [router_violations $reports/ports_check.rpt]]
puts $handle [format "wiring_faults %d" [check_wiring]]
close $handle
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $sdc_func
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/ports_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/ports_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/ports_limits.txt
report_timing_summary $reports/ports_area.txt
