# seaspray_top parasitics of a routed stage, extracted by OpenROAD as the sign-off command
# extracts them: the stage's DEF in a new database, every cut layer given a resistance,
# full extraction with couplings, one SPEF. The flow's own extraction splits each wire
# into short pieces; this one keeps a straight wire as one resistor with its load at the
# far end, which made the top's long clock stages slower at sign-off than in the flow
# (top_24: 42.1 ps from clock_trunk_3 to clock_branch at the fast corner, 34.3 in the
# flow). In that layout one scan hop missed hold at sign-off by 2.8 ps, which the flow's
# extraction read as +11.2 ps, while the flow's own timer on sign-off's SPEF read -2.8 ps.
#
# Inputs from the environment: DEF, SPEF (output), LEFS (technology first), RULES.
foreach name {DEF SPEF LEFS RULES} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
# The technology LEF gives the cuts no resistance; these are the ohms per cut that the
# sign-off command's extraction sets.
set cut_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set tech [ord::get_db_tech]
dict for {name ohms} $cut_resistance {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { error "cut layer $name is not in the technology" }
  $layer setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
