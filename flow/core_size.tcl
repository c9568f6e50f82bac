lassign $argv stat_file
source [file join [file dirname [info script]] geometry.tcl]

set aspect $::env(CORE_ASPECT)
set utilization [expr {$::env(CORE_UTILIZATION_PCT) / 100.0}]
set site_width 0.48
set row_height 3.78
set margin_x [expr {32 * $site_width}]
set margin_y [expr {4 * $row_height}]

# plan figures until synthesis has run
set core_width 2280.0
set core_height 1425.06

if {[file exists $stat_file]} {
  set channel [open $stat_file]
  set text [read $channel]
  close $channel
  if {[regexp {Chip area for (?:top )?module .\\rodna_dcd.: ([0-9.]+)} $text -> area]} {
    # the flow removes the mapper's buffers before the floorplan
    foreach {line buffer_area} [regexp -all -inline -line {^\s+\d+\s+(\S+)\s+sg13g2_buf_\d+$} $text] {
      set area [expr {$area - $buffer_area}]
    }
    # scan flops replace the plain ones before placement
    regexp -line {^\s+(\d+)\s+\S+\s+sg13g2_dfrbpq_1$} $text -> flops
    set area [expr {$area + $flops * $::env(SCAN_FLOP_GROWTH)}]
    set width [expr {sqrt($area / $utilization * $aspect)}]
    set core_width [expr {ceil($width / $site_width) * $site_width}]
    set core_height [expr {round($width / $aspect / $row_height) * $row_height}]
  }
}

# the east strip (three pairs, the bus channel, hv and its channel) must fit
set core_height [expr {max($core_height, 1326.78)}]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "0 0 %.2f %.2f %.2f %.2f %.2f %.2f" $die_width $die_height \
  $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
