# the mode buffers carry case analysis and the muxes the clocks: keep them through buffer removal
foreach pattern {u_tap?u_test_mode_buf?u_cell u_mbist?u_active_buf?u_cell u_core_clock_mux?u_cell u_fab_clock_mux?u_cell} {
  set_dont_touch [get_cells $pattern]
}
