# placed timing at both corners with estimated wires
set results $::env(RESULTS_DIR)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "3_place"}]
read_db $results/$stage.odb
read_sdc $results/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# worst over both corners, so setup is the slow one's and hold the fast one's
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

puts "worst setup endpoints, slow corner"
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
puts "worst setup path, slow corner"
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3
puts "worst setup path of each clock, slow corner"
foreach clock {clk_core clk_fab test_clk tck} {
  report_checks -path_delay max -corner slow -to [get_clocks $clock] -format summary
}
