# Procs shared by both levels of the layout flow

set platform $::env(FLOW_HOME)/platforms/asap7

# Tool hooks: the router's own settings live with the tools, in the file that
# LAYOUT_HOOKS names. Without it every hook does nothing.
proc layout_hook {step args} { return {} }
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set nldm $platform/lib/NLDM

# Kit views
proc read_kit {macro_lefs} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Corners by name (slow, typical, fast), LVT and SLVT, with the RVT buffers for the port drivers.
# Macros without corner views get their typical one.
proc read_corners {corners macro_libs} {
  global nldm
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT SLVT} {
      read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
      read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
    foreach lib $macro_libs {
      if {[dict exists $lib $corner]} {
        read_liberty -corner $corner [dict get $lib $corner]
      } else {
        read_liberty -corner $corner [dict get $lib typical]
      }
    }
  }
}

# Wire values and cells that repairs and the tree may use
proc set_layout_rules {} {
  global platform
  source $platform/setRC.tcl
  # The platform's clock wire value (51 ohm/um) is far above M5, which carries the trunks.
  set_wire_rc -clock -layer M5
  # Flops stay SDFHx1 and the ICGs stay as instantiated; RVT serves the port drivers only.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* DFF* DHL* DLL* ICG*}
}

# Stage database and DEF, and a stamp of what the stage saw
proc save_stage {build stage} {
  file mkdir $build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

proc load_stage {build stage} {
  read_db $build/$stage.odb
}

# Setup at the slow corner and hold at the fast one, appended to a stage report
proc report_timing_summary {report} {
  set handle [open $report a]
  puts $handle [format "setup_wns_ps %.1f" [worst_slack -max -corner slow]]
  puts $handle [format "setup_tns_ps %.1f" [total_negative_slack -max -corner slow]]
  puts $handle [format "hold_wns_ps %.1f" [worst_slack -min -corner fast]]
  close $handle
}

# Cells whose names match the patterns join a region's group, unless they are in one
# already. Placement calls it again, because resizing and restructuring make new cells
# outside the groups.
proc join_units {group_name patterns} {
  set top [ord::get_db_block]
  set group [$top findGroup $group_name]
  set members 0
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  return $members
}

# Every region of the floorplan gets its cells back, the named unit groups first.
proc join_all_units {} {
  set top [ord::get_db_block]
  dict for {name patterns} $::unit_groups {
    join_units $name $patterns
  }
  foreach region [$top getRegions] {
    set name [$region getName]
    if {[string match u_* $name]} { join_units $name [list $name.*] }
  }
}

# SLVT cells with the most setup slack go back to their LVT twins until SLVT makes up
# at most the given share of the cells. The twins have the same footprint, so nothing
# moves. Cells kept from repair keep their flavour. Returns the number of cells swapped.
proc cap_slvt_share {share} {
  set cells 0
  set ranked {}
  foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[string match TAPCELL* $name] || ![string match *_ASAP7_75t_* $name]} continue
    incr cells
    if {![string match *_ASAP7_75t_SL $name] || [[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
    set slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend ranked [list $slack $cell $name]
  }
  set excess [expr {[llength $ranked] - int($share * $cells)}]
  if {$excess <= 0} { return 0 }
  foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 $excess-1] {
    lassign $item slack cell name
    replace_cell $cell [regsub {_SL$} $name _L]
  }
  return $excess
}

# Constraints
# A warning while the SDC is read means a pattern or an exception matched nothing, so
# the stage stops there rather than run with a constraint lost.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {$failed} { error $message }
  set warnings [regexp -all -line -inline {^\[WARNING [A-Z]+-[0-9]+\].*$} $output]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings while reading $sdc, first: [lindex $warnings 0]"
  }
}

# Every endpoint must be timed. check_setup also lists the D pins of the reset
# synchronizers, which only a set_max_delay from the unclocked reset port times, so a
# listed endpoint passes where a constrained path still reaches it.
proc check_constraints {} {
  utl::redirectStringBegin
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {$clean} return
  set faults {}
  set listing 0
  set timed 0
  foreach line [split $output \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      if {!$listing} continue
      set endpoint [get_pins -quiet $name]
      if {$endpoint eq ""} { set endpoint [get_ports -quiet $name] }
      if {$endpoint eq "" || [llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
        lappend faults "$name untimed"
      } else {
        incr timed
      }
    } elseif {[string trim $line] ne ""} {
      set listing [string match "*unconstrained endpoints*" $line]
      if {!$listing} { lappend faults [string trim $line] }
    }
  }
  # A failed check_setup whose report lists nothing it can read counts as a gap too.
  if {$timed == 0 && [llength $faults] == 0} { lappend faults "check_setup failed with no endpoint listed" }
  if {[llength $faults]} {
    error "constraints leave [llength $faults] gaps, first [lrange $faults 0 3]"
  }
  puts "check_constraints: $timed listed endpoints timed by path delays"
}

# Every supply pin must be on a supply net of its kind, which check_power_grid does not
# see, and every supply net must hold together with the cells as placed.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins off their nets, first [lrange $open 0 3]"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}
