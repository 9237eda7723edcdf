# Procs of the top's routing stages

# The planned trees' layer ranges, given again in each routing session through the
# router's hook. Broadcast tree nets carry the name of the buffer that drives them, less
# its broadcast_ prefix, and clock nets that of their buffer with clock_net_ for clock_.
# The clock tree's planned nets are those of its trunk, halves,
# H-trees, drops and runs to the register roots, kept from repair; the register roots,
# pads and SRAM buffers were never given the range.
proc keep_tree_layers {} {
  set broadcast {}
  set clock {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch]} continue
    set name [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst_name [[$driver getInst] getName]
    if {$inst_name eq "broadcast_$name"} {
      lappend broadcast $name
    } elseif {[regexp {^clock_net_(.*)$} $name -> label] && $inst_name eq "clock_$label"
              && ![regexp {^(pad|sram|hclk_sram)_} $label]
              && (![string match registers_* $label] || [string match *_run_* $label])} {
      lappend clock $name
    }
  }
  if {[llength $broadcast] == 0 || [llength $clock] == 0} {
    error "planned trees not found: [llength $broadcast] broadcast nets, [llength $clock] clock nets"
  }
  layout_hook route_layers $::broadcast_layers $broadcast
  layout_hook route_layers $::clock_layers $clock
  puts "tree layers kept: [llength $broadcast] broadcast nets on $::broadcast_layers, [llength $clock] clock nets on $::clock_layers"
}

# Global route, with its overflow from the final congestion table. A route that ends
# with overflow is kept for its reports, and the stage fails after them.
proc global_route_overflow {args} {
  utl::redirectStringBegin
  set failed [catch {global_route {*}$args} message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {$failed} { error $message }
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $output -> horizontal vertical total]} {
    error "no final congestion table in the global route's output"
  }
  return $total
}

# Router violations in a check report
proc router_violations {report} {
  set handle [open $report]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $markers
}
