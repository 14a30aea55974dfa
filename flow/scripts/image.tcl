# Layout picture

source [file join [file dirname [info script]] kit.tcl]

set stage $::env(IMAGE_STAGE)
read_db [file join $build_dir $stage.odb]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# Write the placement as DEF, which klayout reads over the LEF views
set def_file [file join $build_dir images $stage.def]
file mkdir [file dirname $def_file]
write_def $def_file

# Draw it with klayout, macros outlined
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set image [file join $report_dir ${level}_[expr {$stage eq "6_final" ? "route" : "place"}].png]
puts [exec klayout -zz -r [file join $flow_dir scripts layout_image.py] -rd layout_def=$def_file \
  -rd lefs=[join [kit_lefs] ,] -rd boxes=[join $boxes {;}] -rd image=$image -rd width=1200]
