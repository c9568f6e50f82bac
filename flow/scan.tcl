# scan flops go in before the grid, since scan_replace fails once it is built
set registers [llength [all_registers -cells]]
scan_replace
set scan_flops [llength [get_cells -hierarchical * -filter "ref_name =~ sg13g2_sdf*"]]
puts "scan_replace: $scan_flops scan flops of $registers registers"
