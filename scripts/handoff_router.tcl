set lef_dir $::env(PLATFORM_DIR)/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x32.lef
read_lef $::env(ABSTRACT)

set db [ord::get_db]
set master [$db findMaster $::env(BLOCK)]
if {$master eq "NULL"} {
  puts "HANDOFF PROBLEM no macro $::env(BLOCK) in $::env(ABSTRACT)"
  exit 1
}
set dbu [[$db getTech] getDbUnitsPerMicron]
puts [format "HANDOFF macro %s %s %.3f x %.3f um, %d pins" [$master getName] [$master getType] \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
  [llength [$master getMTerms]]]
puts "HANDOFF DONE"
