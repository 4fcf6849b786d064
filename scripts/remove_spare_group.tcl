# Writes a level's DEF without one spare group, to see the distance check fail.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match "spare_$::env(GROUP)_*" [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match "spare_$::env(GROUP)_*" [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
puts "removed $removed cells of spare group $::env(GROUP)"
write_def $::env(OUTPUT)
