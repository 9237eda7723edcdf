# gatesyn script for one level: gatesyn tools/synth_block.tcl TOP SDC OUT_DIR LEAK_PRICE [-lib FILE].. [-blackbox MODULE].. RTL..
lassign $argv top sdc out_dir leak_price
set rest [lrange $argv 4 end]

set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
# The netlist is the same at any thread count, so SYNTH_THREADS only shares the machine.
set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]

# Libraries, slow corner
# LVT comes first, so it sets the units and gives the flops; SLVT is the fast flavour.
# The RVT buffer is read only as the ports' driving cell.
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $nldm/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Macros and hardened blocks, last because their units differ
set sources {}
set blackboxes {}
for {set index 0} {$index < [llength $rest]} {incr index} {
  set word [lindex $rest $index]
  switch -- $word {
    -lib { incr index; read_liberty [lindex $rest $index] }
    -lef { incr index; read_lef [lindex $rest $index] }
    -blackbox { incr index; lappend blackboxes [lindex $rest $index] }
    default { lappend sources $word }
  }
}

# Cells
# Only DFFHQNx1 is left as a flop: it is swapped one for one to SDFHx1 after the
# floorplan, which also has only an inverted output. ICGx1 is instantiated by the
# clock gate wrapper and is kept as written.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Registers stay as written and hold the value of the source, for the equivalence and rtl checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The SLVT share is bounded by a price on leakage: the leakiest twin of a cell counts larger.
set_layout_estimate -figures [list leak_price $leak_price]

set rtl_options [list -top $top]
foreach module $blackboxes { lappend rtl_options -blackbox $module }
read_rtl {*}$rtl_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium
write_netlist $out_dir/$top.v

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Threshold flavour count
set counts [dict create L 0 SL 0 other 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts SL
  } elseif {[string match *_ASAP7_75t_L $name]} {
    dict incr counts L
  } else {
    dict incr counts other
  }
}
set total [expr {[dict get $counts L] + [dict get $counts SL]}]
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set handle [open $out_dir/vt_share.txt w]
puts $handle [format "cells %d lvt %d slvt %d other %d slvt_pct %.2f" $total [dict get $counts L] [dict get $counts SL] [dict get $counts other] $share]
close $handle
