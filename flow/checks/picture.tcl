# Layout picture of one stage's DEF: BLOCK, STAGE and IMAGE from the environment
set platform $::env(FLOW_HOME)/platforms/asap7
set block $::env(BLOCK)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$block eq "seaspray_top"} {
  foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_lef build/seaspray_tile/views/seaspray_tile.lef
}
read_def build/$block/$::env(STAGE).def

set options {}
# KEEP: a regular expression of standard cells to show alone, for a picture of a tree.
# The other standard cells and the supply nets are left out of this session's layout.
if {[info exists ::env(KEEP)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![regexp $::env(KEEP) [$inst getName]]} { odb::dbInst_destroy $inst }
  }
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
# AREA: a window {x1 y1 x2 y2} in microns
if {[info exists ::env(AREA)]} {
  lappend options -area $::env(AREA)
}

set resolution [expr {$block eq "seaspray_tile" ? 0.1 : 0.5}]
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image {*}$options -resolution $resolution $::env(IMAGE)
