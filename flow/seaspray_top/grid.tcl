# seaspray_top power grid, as one procedure: M8 and M9 mesh under the bumps, M6 and M7
# straps down to the tiles and the SRAMs, M5 straps and M1 and M2 rails for the top's own
# cells. The pitches of M5, M6, M7 and of the M8 and M9 mesh are its arguments, so that a
# trial can rebuild the grid with others (flow/checks/grid_trial.tcl).
proc top_grid {m5_pitch m6_pitch m7_pitch m89_pitch} {
  global m5_straps macro_halo
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name top -voltage_domains CORE -pins M9

  # Rails
  add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

  # Straps
  lassign $m5_straps strap_width strap_spacing - strap_offset
  add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing -pitch $m5_pitch -offset $strap_offset
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 2.0
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch $m7_pitch -offset 4.0
  # Straps of 1 um and wider need 1 um between them on M8 and M9 over a long run. No
  # signal runs above M7, so the mesh's pitch costs no routing track.
  add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.04 -pitch $m89_pitch -offset 6.0
  add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.04 -pitch $m89_pitch -offset 6.0

  add_pdn_connect -grid top -layers {M1 M2}
  add_pdn_connect -grid top -layers {M2 M5}
  add_pdn_connect -grid top -layers {M5 M6}
  # pdngen's own V6 cuts stand 34 nm apart where the deck wants 45.
  add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid top -layers {M7 M8}
  # The default V8 arrays break the GDS wire rules; 0.114 um cuts pass.
  add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

  # Tiles: supply pins on M5, joined by M6 straps. A drop analysis hangs a tile's whole
  # current on one node of its pins, so each tile has a grid of its own with half the
  # top's M6 and M7 pitches, in line with the top's straps. The channels between the
  # tiles keep the top's pitches.
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "seaspray_tile"} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set tile_x [expr {double([$box xMin]) / $micron}]
    set tile_y [expr {double([$box yMin]) / $micron}]
    set tile_m6_pitch [expr {$m6_pitch / 2.0}]
    set tile_m7_pitch [expr {$m7_pitch / 2.0}]
    set m6_offset [expr {fmod(2.0 - $tile_y + 1000 * $tile_m6_pitch, $tile_m6_pitch)}]
    set m7_offset [expr {fmod(4.0 - $tile_x + 1000 * $tile_m7_pitch, $tile_m7_pitch)}]
    define_pdn_grid -name tile_$name -voltage_domains CORE -macro -instances $name -halo 0
    add_pdn_stripe -grid tile_$name -layer M6 -width 0.288 -spacing 0.096 -pitch $tile_m6_pitch -offset $m6_offset
    add_pdn_stripe -grid tile_$name -layer M7 -width 0.544 -spacing 0.192 -pitch $tile_m7_pitch -offset $m7_offset
    add_pdn_connect -grid tile_$name -layers {M5 M6}
    add_pdn_connect -grid tile_$name -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid tile_$name -layers {M7 M8}
  }

  # SRAMs: supply pins on M4, joined by M5 straps over each macro
  define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} -halo $macro_halo
  add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
  add_pdn_connect -grid srams -layers {M4 M5}
  add_pdn_connect -grid srams -layers {M5 M6}

  pdngen
}
