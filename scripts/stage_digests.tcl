# usage: tclsh scripts/stage_digests.tcl [RESULTS_FOLDER]
# The SHA-256 of each stage's database in the flow's order, for comparing two
# runs of one commit, on one machine or two: the first line that differs is the
# first stage whose output differs. OpenROAD writes a database byte for byte
# the same from the same design and settings (synthesis to placement of
# release 1.0 gave equal digests in two runs on one machine), so a difference
# is in the stage, not in the file.
set root [file dirname [file dirname [file normalize [info script]]]]
set results [expr {[llength $argv] ? [lindex $argv 0] : [file join $root build flow results ihp-sg13g2 rodna_dcd base]}]
set stages {
  1_synth.odb 2_1_floorplan.odb 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb
  3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb
  4_1_cts.odb 5_1_grt.odb 5_2_route.odb 5_route_pre_eco.odb 5_route.odb 6_final.odb
}
set missing 0
foreach stage $stages {
  set path [file join $results $stage]
  if {![file exists $path]} {
    puts [format "%-26s missing" $stage]
    incr missing
    continue
  }
  puts [format "%-26s %s" $stage [lindex [exec sha256sum $path] 0]]
}
if {$missing} {
  puts "stage_digests: $missing stage databases missing"
  exit 1
}
