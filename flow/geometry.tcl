# strip layout shared by the macro, pin and grid scripts and the floorplan check
set ::macro_height 118.78
set ::row_height 3.78
set ::site_width 0.48
# the channel between facing macros carries every signal of both macros to the mouth
set ::channel_height 90.0
# Signals cannot cross a macro north to south, so each strip stands off the
# core's edge by a routing corridor, which also opens the channels' outer ends.
set ::corridor_width 120.0

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# rows above the core's south edge: lower macro of each pair, bus channel and hv
proc strip_rows {} {
  set inner [snap_up [expr {$::macro_height + $::channel_height}] $::row_height]
  set pair_step [snap_up [expr {$inner + $::macro_height}] $::row_height]
  set bus_bottom [expr {$pair_step + $inner + $::macro_height}]
  set third [snap_up [expr {$bus_bottom + 50.0}] $::row_height]
  set hv [snap_up [expr {$third + $inner + $::macro_height}] $::row_height]
  return [dict create inner $inner pairs [list 0.0 $pair_step $third] \
    bus [list $bus_bottom $third] hv $hv]
}

# name, strip, pair, level (0 lower and flipped, 1 upper)
set ::macro_plan {
  wc_y0_f west 0 0
  wc_y0_b west 0 1
  wc_y1_f west 1 0
  wc_y1_b west 1 1
  wc_c_f west 2 0
  wc_c_b west 2 1
  os_0 east 0 0
  os_1 east 0 1
  cq_0 east 1 0
  cq_1 east 1 1
  cq_2 east 2 0
  cq_3 east 2 1
  hv east 3 0
}

# the macro instance under each wrapper
proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${name}\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro under $name"
}
