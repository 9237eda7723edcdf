# seaspray_top settings, by stage of the flow

set block seaspray_top
set build build/seaspray_top
set reports $build/reports
file mkdir $reports
source flow/lib/common.tcl
# Threads stay fixed so that runs repeat exactly; LAYOUT_THREADS shares the machine.
set threads 8
if {[info exists ::env(LAYOUT_THREADS)]} { set threads $::env(LAYOUT_THREADS) }
set_thread_count $threads

# Inputs
set netlist build/synth/seaspray_top/seaspray_top.v
set sdc_func constraints/seaspray_top.func.sdc
set sdc_shift constraints/seaspray_top.shift.sdc
set tile_views build/seaspray_tile/views
set macro_lefs [list \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram7_256x256.lef \
  $platform/lef/fakeregfile_128x64.lef \
  $tile_views/seaspray_tile.lef]
set macro_libs [list \
  [dict create typical $nldm/fakeram_256x128.lib] \
  [dict create typical $nldm/fakeram7_256x256.lib] \
  [dict create typical $nldm/fakeregfile_128x64.lib] \
  [dict create slow $tile_views/seaspray_tile_slow.lib typical $tile_views/seaspray_tile_typical.lib fast $tile_views/seaspray_tile_fast.lib]]

# Outline
set aspect 1.25
set keepout_share 0.06
set channel 12.0
set margin 12.0
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.0

# Slots: four rows of five, each a bank and its tile side by side. The gap between
# bank and tile holds the bank wrapper's hold register and multiplexers.
set bank_gap 16.0
# Slot of each band, as {row column}, in the order of the bands. The serpentine keeps
# every band beside its halo neighbours.
set band_slots {
  {2 0} {3 0} {3 1} {2 1} {2 2} {3 2} {3 3} {3 4}
  {2 4} {2 3} {1 3} {1 4} {0 4} {0 3} {0 2} {0 1}
}
set slope_slots {{0 0} {1 0}}
# The tile's halo_n_ port takes the previous band, halo_s_ the next.
set previous_band_edge north

# Unit placement by instance name, the first group that matches a cell takes it.
# The hub holds the slope reader's output register as well: its rhs_ bus goes to every
# tile as the broadcast does, while the rest of the reader stays by the slope macros.
set unit_groups {
  hub {u_sequencer.* u_broadcast.* u_step.* u_weights.* u_reader.rhs_* u_bridge.*}
  estimate {u_estimate.*}
  slope {u_ingress.* u_reader.* u_slope_*}
}

# A band's x copy joins its bank wrapper's region, beside the tile's write data pins,
# since the tile drives it late in its cycle. The estimate copy after it is placed
# midway to the estimate staging (place.tcl).
proc join_members {} {
  set top [ord::get_db_block]
  set flops [band_flops band_x]
  set width [expr {[llength $flops] / 16}]
  set members 0
  set bit 0
  foreach inst $flops {
    if {[$inst getGroup] eq "NULL"} {
      [$top findGroup [format u_bank_%02d [expr {$bit / $width}]]] addInst $inst
      incr members
    }
    incr bit
  }
  return $members
}

# Repair's new buffers take their driver's group, and the detailed placer then pulled
# them into its region, away from the way that they were put on (run top_7). Left in no
# group, those that repair put inside a fence were pushed out of it: in run top_22 the
# hold chains into the slope reader's registers, put by their loads in the slot between
# the slope macros, stood in the 12 um margin west of the slope fence, 40 um and more
# from their loads, and filled it to 90% where 64 of the router's 77 violations stayed.
# Before each legalization every repair buffer therefore joins the group of the fence
# that holds the place where it stands, or no group outside the fences. Their names are
# a word and a number, unlike the units' cells and the planned trees' buffers.
proc free_repair_buffers {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] != 1} { error "fence [$region getName] has [llength $groups] groups" }
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^[a-z_]+[0-9]+$} $name] || [regexp {^(broadcast|clock)_} $name]} continue
    set place [$inst getBBox]
    set x [expr {([$place xMin] + [$place xMax]) / 2}]
    set y [expr {([$place yMin] + [$place yMax]) / 2}]
    set fence_group NULL
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set fence_group $group
        break
      }
    }
    set group [$inst getGroup]
    if {$group eq $fence_group} continue
    if {$group ne "NULL"} { $group removeInst $inst }
    if {$fence_group ne "NULL"} { $fence_group addInst $inst }
    incr moved
  }
  return $moved
}

# The flops of a band register, in bit order
proc band_flops {register} {
  set flops {}
  set pattern [format {^%s\\?\[(\d+)\\?\]} $register]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> bit]} { lappend flops [list $bit $inst] }
  }
  if {[llength $flops] == 0 || [llength $flops] % 16} { error "[llength $flops] flops of $register, not 16 equal bands" }
  lmap item [lsort -integer -index 0 $flops] { lindex $item 1 }
}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# The grid's M5 straps, VDD and VSS side by side at each pitch, which run down to the
# south edge where the vertical pins lie: {width spacing pitch offset} in um
set m5_straps {0.12 0.072 5.4 2.0}
# Pitches of the grid's M5, M6 and M7 straps (um). The grid of top_13 (10.8, 10.8 and
# 21.6) dropped 3.4% at the hub in sign-off against 2%. The layout tool's own solver,
# with the grid rebuilt on that layout's database (flow/checks/grid_trial.tcl, runs/
# grid_trial.rst), read 4.3% at the slow corner with those pitches and 2.0% with these;
# halving all three read 1.6%, but took so many M6 and M7 tracks from the broadcast
# trees that its layout (top_15) missed setup by 37 ps with 34 router violations.
# With these, sign-off of top_16 read 2.78% on VDD and 2.84% on VSS at the centres of
# the south row of tiles (25.5 mW each, from the tile's own run): a tile's current climbs
# from its M5 pins through the M6 and M7 straps to the M8 and M9 mesh, along up to half
# the mesh's pitch on M7 and on M8. M8 and M9 carry no signal, so the mesh goes from
# 25.2 to 12.6 um at no cost in tracks, which quarters the drop along those two runs.
# The fourth figure is that mesh's pitch.
set grid_pitches {5.4 7.2 14.4 12.6}

# Routing
set min_layer M2
set max_layer M7

# Scan: chains 0 to 14 on clk, chain 15 on hclk
set clk_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set hclk_chains {15}
set tile_chain_file build/seaspray_tile/scan_chains.txt

# Placement
set place_density 0.60

# Broadcast trees: the tile ports that one hub register drives, most critical first, the
# trees' buffers by stage, their longest trunk hop, the width of the band that their buses
# and trunks share, their layers, and how far outside a bank wrapper's region the stall
# loads of that wrapper may lie
set tile_master seaspray_tile
set broadcast_ports {stall tap_* rhs_valid rhs_axis rhs_row* rhs_block* rhs_data*}
set broadcast_masters {
  trunk BUFx12f_ASAP7_75t_L drop BUFx12f_ASAP7_75t_L local BUFx6f_ASAP7_75t_L
  inverter INVx3_ASAP7_75t_L wrapper BUFx12f_ASAP7_75t_L wrapper_inverted INVx11_ASAP7_75t_L
}
# The stall has about 480 ps to the tiles against the broadcast's 840, so its own trees,
# some 40 buffers, are SLVT.
set stall_masters [dict merge $broadcast_masters {
  trunk BUFx16f_ASAP7_75t_SL drop BUFx12f_ASAP7_75t_SL inverter INVx4_ASAP7_75t_SL
}]
set broadcast_hop 200.0
set broadcast_band 60.0
set broadcast_layers M5-M7
set wrapper_margin 10.0

# Clock tree of clk: its buffers by stage, the longest hop between them, how far above
# the channels' middle its buses run, the widest cluster of registers under one root, the
# slew aimed at the clock pins, its layers, the cells of the tree builder's part, and the
# pads that balance it to within the tolerance. The pads and the tree builder's cells are
# SLVT, whose delays shrink from the slow corner to the fast one as the planned tree's do,
# which keeps the balance at both.
set clock_masters {trunk BUFx16f_ASAP7_75t_SL drop BUFx12f_ASAP7_75t_SL}
set clock_hop 150.0
set clock_offset 4.0
set clock_cluster 120.0
set clock_slew 45.0
set clock_layers M6-M7
set clock_tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_pad BUFx2_ASAP7_75t_SL
set clock_tolerance 20.0

if {![info exists corners]} { set corners {slow fast} }
read_kit $macro_lefs
read_corners $corners $macro_libs
