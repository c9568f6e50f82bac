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

# worst paths of each clock at the slow corner, as a short table
set text [open $::env(TIMING_TEXT) w]
puts $text "worst setup paths at the slow corner, placed with estimated wires"
puts $text "depth counts the cells between start and end, buffers in parentheses"
foreach clock {clk_core clk_fab test_clk tck} {
  puts $text "\n$clock"
  puts $text [format "%8s %5s  %-50s %s" slack depth start end]
  set rows {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] \
      -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set cells {}
    set buffers 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      if {![get_property $start is_port] && $cell eq [get_cells -of_objects $start]} continue
      lappend cells $cell
      if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
        incr buffers
      }
    }
    lappend rows [list [get_property $path_end slack] [format "%2d(%d)" [llength $cells] $buffers] \
      [get_full_name $start] [get_full_name [get_property $path_end endpoint]]]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 4] {
    puts $text [format "%8.3f %5s  %-50s %s" {*}$row]
  }
}
close $text
