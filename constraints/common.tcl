source /opt/signoff/sdc.tcl

# the leaf cell of a wrapper, found by its master whatever the hierarchy separator
proc wrapper_cell {path master} {
  set pattern [string map {/ {[./]}} $path]
  foreach cell [get_cells -hierarchical * -filter "ref_name == $master"] {
    if {[regexp "(^|\[./\])$pattern\[./\]" [get_full_name $cell]]} {
      return $cell
    }
  }
  error "no $master cell under $path"
}

proc wrapper_pin {path master pin} {
  return [get_pins [get_full_name [wrapper_cell $path $master]]/$pin]
}

# clocks by mode
set period(clk_core) 7.299
set period(clk_fab) 10.0
set period(test_clk) 40.0
set period(tck) 50.0

switch $mode {
  func -
  mbist {
    set clocks {clk_core clk_fab tck}
    set core_clocks {clk_core}
    set fabric_clocks {clk_fab}
  }
  shift -
  capture {
    set clocks {test_clk tck}
    set core_clocks {test_clk}
    set fabric_clocks {test_clk}
  }
  flow {
    set clocks {clk_core clk_fab test_clk tck}
    set core_clocks {clk_core test_clk}
    set fabric_clocks {clk_fab test_clk}
  }
  default {
    error "unknown mode $mode"
  }
}

# setup uncertainty is 3% of the period rounded up to the picosecond, hold 50 ps
foreach clock $clocks {
  create_clock -name $clock -period $period($clock) [get_ports $clock]
  set_clock_uncertainty -setup [expr {ceil(30.0 * $period($clock)) / 1000.0}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# behind the clock muxes test_clk never runs together with a functional clock
if {$mode eq "flow"} {
  # test_mode picks clk_core or test_clk at u_core_clock_mux, never both
  set_clock_groups -logically_exclusive -group [get_clocks clk_core] -group [get_clocks test_clk]
  # test_mode picks clk_fab or test_clk at u_fab_clock_mux, never both
  set_clock_groups -logically_exclusive -group [get_clocks clk_fab] -group [get_clocks test_clk]
}

# modes
if {$mode in {func mbist}} {
  # the TAP holds CHAIN off, so both clock muxes pass the functional clocks
  set_case_analysis 0 [wrapper_pin u_tap/u_test_mode_buf sg13g2_buf_2 X]
  # scan is off outside the scan modes
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode in {func mbist}} {
  # test_clk is held low outside the scan modes
  set_case_analysis 0 [get_ports test_clk]
}
if {$mode in {shift capture}} {
  # CHAIN switches both clock muxes to test_clk
  set_case_analysis 1 [wrapper_pin u_tap/u_test_mode_buf sg13g2_buf_2 X]
  # the functional clocks are held low while the tester runs the scan modes
  set_case_analysis 0 [get_ports {clk_core clk_fab}]
}
if {$mode eq "shift"} {
  # the tester holds scan_en high while it shifts, and capture times its switching
  set_case_analysis 1 [get_ports scan_en]
}
if {$mode eq "mbist"} {
  # memory BIST owns every macro port while its controller is active
  set_case_analysis 1 [wrapper_pin u_mbist/u_active_buf sg13g2_buf_2 X]
}

# drive, load and variation
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port budgets, as a share of the period of each clock that times the port
proc port_budget {direction ports clocks share} {
  set add {}
  foreach clock $clocks {
    set budget [expr {$share * $::period($clock)}]
    set outside [at_mean_arrival $clock]
    if {$direction eq "in"} {
      set_input_delay {*}$outside -max $budget {*}$add $ports
      set_input_delay {*}$outside -min 0.0 -add_delay $ports
    } else {
      set_output_delay {*}$outside -max $budget {*}$add $ports
      set_output_delay {*}$outside -min 0.0 -add_delay $ports
    }
    set add -add_delay
  }
}

source [file join [file dirname [info script]] interfaces.tcl]
