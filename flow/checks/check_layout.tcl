# Holds a placed level and its flow settings to the floorplan and scan targets.
# BLOCK names the level; DEF (default build/BLOCK/place.def) the layout to judge.
set block $::env(BLOCK)
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/$block/place.def"}]
set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}
proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# Targets of the specification
set targets {
  seaspray_tile {max_layer M5 supply_layer M5 chains 2 utilization 0.58 placed_min 58 placed_max 75}
  seaspray_top  {max_layer M7 supply_layer M9 chains 16 placed_min 0 placed_max 75}
}
if {![dict exists $targets $block]} {
  puts "FAIL setup: no targets for $block"
  incr failed
  finish
}
set target [dict get $targets $block]

# Settings of the flow, and the layout
set corners {slow}
source flow/lib/scan.tcl
if {[catch {source flow/$block/setup.tcl} message]} {
  check settings 0 $message
  finish
}
if {$block eq "seaspray_top"} {
  foreach lef $macro_lefs {
    if {![file exists $lef]} { check views 0 "$lef is missing"; finish }
  }
}
if {![file exists $def]} {
  check layout 0 "$def is missing"
  finish
}
read_def $def
set top [ord::get_db_block]
proc microns {dbu} { expr {$dbu / 1000.0} }

# Flow settings
check settings:max_layer [expr {$max_layer eq [dict get $target max_layer]}] "max_layer is $max_layer"
if {[dict exists $target utilization]} {
  check settings:utilization [expr {abs($utilization - [dict get $target utilization]) < 1e-6}] "utilization is $utilization"
}
set chain_setting [expr {$block eq "seaspray_tile" ? $scan_chains : [llength $clk_chains] + [llength $hclk_chains]}]
check settings:chains [expr {$chain_setting == [dict get $target chains]}] "$chain_setting chains set"

# Outline and utilization
set die [$top getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {$die_width * $die_height}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set placed [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
check utilization [expr {$placed >= [dict get $target placed_min] && $placed <= [dict get $target placed_max]}] \
  [format "%.1f%% of the free core" $placed]
check slvt_share [expr {$cells > 0 && 100.0 * $slvt / $cells <= 28.0}] [format "%.1f%% of %d cells" [expr {100.0 * $slvt / max($cells, 1)}] $cells]

# Pins on their sides
proc pin_side {bterm} {
  global die_width die_height
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [microns [$box xCenter]]
    set y [microns [$box yCenter]]
    if {$x < 0.5} { return west }
    if {$x > $die_width - 0.5} { return east }
    if {$y < 0.5} { return south }
    if {$y > $die_height - 0.5} { return north }
  }
  return none
}
if {$block eq "seaspray_tile"} {
  set sides {bank_* west halo_n_* north halo_s_* south halo_out_* south VDD * VSS * * east}
} else {
  set sides {slope_* west est_* east VDD * VSS * * south}
}
set misplaced {}
foreach bterm [$top getBTerms] {
  set name [$bterm getName]
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      if {$side ne "*" && [pin_side $bterm] ne $side} { lappend misplaced "$name ([pin_side $bterm])" }
      break
    }
  }
}
check pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced, first [lrange $misplaced 0 4]"

# Routing layers of pins and supply shapes
set levels {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9 Pad 10}
set high {}
foreach bterm [$top getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set limit [dict get $levels [dict get $target [expr {$supply ? "supply_layer" : "max_layer"}]]]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[dict get $levels $layer] > $limit} { lappend high "[$bterm getName] on $layer" }
    }
  }
}
foreach net [$top getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      if {[dict get $levels [$layer getName]] > [dict get $levels [dict get $target supply_layer]]} {
        lappend high "[$net getName] strap on [$layer getName]"
      }
    }
  }
}
check routing_layers [expr {[llength $high] == 0}] "[llength $high] shapes too high, first [lrange $high 0 3]"

# Net names apart from instance names
# A parasitics file names a net's nodes NET:N and an instance's pins INST:PIN, so a net
# that shares its name with an instance can lose its parasitics in another reader.
set clashes {}
foreach net [$top getNets] {
  if {[$top findInst [$net getName]] ne "NULL"} { lappend clashes [$net getName] }
}
check net_names [expr {[llength $clashes] == 0}] "[llength $clashes] nets named as instances, first [lrange $clashes 0 3]"

# Scan chains
# The next element of a chain is the SI (or a block's scan_in) pin that a net reaches
# directly or through the buffers and inverters that repair put into its tree.
proc scan_load {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || [string match scan_in* $pin]} { return [list pin $iterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} { lappend queue [$output getNet] }
      }
    }
  }
  return ""
}

# Walk each chain from its scan_in port through SI and QN to its scan_out port.
set stitched [dict create]
set broken {}
set lengths {}
set weight 1
if {$block eq "seaspray_top"} {
  if {[catch {read_chain_lengths $tile_chain_file} tile_chain_lengths]} {
    check scan_chains 0 $tile_chain_lengths
    finish
  }
}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set net [[$top findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  while {$net ne "NULL"} {
    lassign [scan_load $net] kind next
    if {$kind eq ""} break
    if {$kind eq "port"} {
      set end [$next getName]
      break
    }
    set inst [$next getInst]
    if {[dict exists $stitched [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend broken "chain $chain loops at [$inst getName]"
      break
    }
    if {[[$inst getMaster] isBlock]} {
      set out [$inst findITerm [string map {scan_in scan_out} [[$next getMTerm] getName]]]
      lappend clocks clk
      regexp {\[(\d+)\]} [[$next getMTerm] getName] - block_chain
      incr length [lindex $tile_chain_lengths $block_chain]
      set weight [tcl::mathfunc::max $weight [lindex $tile_chain_lengths $block_chain]]
    } else {
      dict set stitched [$inst getName] $chain
      set out [$inst findITerm QN]
      lappend clocks [clock_source [$inst findITerm CLK]]
      incr length
    }
    set last $inst
    set net [$out getNet]
  }
  if {$end ne "scan_out\[$chain\]"} { lappend broken "chain $chain ends at '$end'" }
  if {[llength [lsort -unique $clocks]] > 1} { lappend broken "chain $chain mixes [lsort -unique $clocks]" }
  if {$last ne "" && [regexp {sync[^.]*\.first} [$last getName]]} { lappend broken "chain $chain ends on [$last getName]" }
  lappend lengths $length
}
set flops 0
set unscanned {}
foreach inst [$top getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} { lappend unscanned [$inst getName] }
  if {![string match SDFH* $name]} continue
  incr flops
  if {![dict exists $stitched [$inst getName]]} { lappend unscanned [$inst getName] }
}
check scan_chains [expr {[llength $broken] == 0}] [join $broken "; "]
check scan_coverage [expr {[llength $unscanned] == 0 && $flops > 0}] "[llength $unscanned] of $flops flops off the chains, first [lrange $unscanned 0 2]"
# Shift time is set by the longest chain of a clock, which may exceed the mean by less
# than its largest element (a flop, or a tile's chain at the top, which can't be cut).
# The top's hclk chain is as long as that domain.
set balanced [expr {$block eq "seaspray_tile" ? $lengths : [lrange $lengths 0 [llength $clk_chains]-1]}]
set mean [expr {double([::tcl::mathop::+ {*}$balanced]) / [llength $balanced]}]
check scan_balance [expr {[tcl::mathfunc::max {*}$balanced] < $mean + $weight}] \
  [format "longest chain %d flops against a mean of %.0f, lengths %s" [tcl::mathfunc::max {*}$balanced] $mean $lengths]

# Scan enable
# The functional mode holds scan_en at 0 and drops setup checks at the SI pins, which
# is exact only if every flop's SE and every tile's scan_en follow the port without
# inversion. Walk forward from the port through buffers and inverters, counting them.
set polarity [dict create]
set queue [list [[$top findBTerm scan_en] getNet] 0]
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net inverted]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set flip [expr {[string match INV* $master] ? 1 - $inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend queue [$output getNet] $flip }
      }
    } else {
      dict set polarity "[$inst getName]/[[$iterm getMTerm] getName]" $inverted
    }
  }
}
set wrong {}
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    set pin SE
  } elseif {[$master isBlock] && [$inst findITerm scan_en] ne "NULL"} {
    set pin scan_en
  } else {
    continue
  }
  set key "[$inst getName]/$pin"
  if {![dict exists $polarity $key]} {
    lappend wrong "$key not on scan_en"
  } elseif {[dict get $polarity $key]} {
    lappend wrong "$key inverted"
  }
}
check scan_enable [expr {[llength $wrong] == 0 && $flops > 0}] "[llength $wrong] enable pins off the port, first [lrange $wrong 0 2]"

if {$block eq "seaspray_top"} {
  source flow/checks/check_top.tcl
}
finish
