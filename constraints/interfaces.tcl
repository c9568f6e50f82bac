# scan ports follow test_clk, and the core clock while scan is off
if {$mode in {func mbist}} {
  set scan_clocks {clk_core}
} else {
  set scan_clocks {test_clk}
}

# entropy decoder
port_budget in [get_ports {ed_valid ed_kind[*] ed_data[*] ed_last}] $core_clocks 0.40
port_budget out [get_ports ed_ready] $core_clocks 0.40

# memory read
port_budget in [get_ports {mr_req_ready mr_rsp_valid mr_rsp_data[*]}] $core_clocks 0.50
port_budget out [get_ports {mr_req_valid mr_req_addr[*] mr_req_len[*] mr_rsp_ready}] $core_clocks 0.50

# memory write
port_budget in [get_ports mw_ready] $core_clocks 0.50
port_budget out [get_ports {mw_valid mw_addr[*] mw_data[*] mw_strb[*]}] $core_clocks 0.50

# AHB-Lite slave and its reset
port_budget in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fab_n}] $fabric_clocks 0.50
port_budget out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}] $fabric_clocks 0.50

# display pass-through
port_budget in [get_ports {de_in[*]}] $fabric_clocks 0.45
port_budget out [get_ports {de_out[*]}] $fabric_clocks 0.45

# TAP
port_budget in [get_ports {tms tdi}] tck 0.40
port_budget out [get_ports tdo] tck 0.40

# scan
port_budget in [get_ports {scan_en scan_in[*]}] $scan_clocks 0.40
port_budget out [get_ports {scan_out[*]}] $scan_clocks 0.40

# asynchronous resets, referred to the clock that receives them
set_input_delay 0.0 {*}[at_mean_arrival [lindex $core_clocks 0]] [get_ports rst_core_n]
set_input_delay 0.0 {*}[at_mean_arrival tck] [get_ports trst_n]

# rst_core_n is asynchronous and enters through the core's two-stage synchronizer,
# so only its delay to the first stage is bounded, by one core period.
set_max_delay -ignore_clock_latency $period([lindex $core_clocks 0]) -from [get_ports rst_core_n]
# the synchronizer's first stage absorbs the hold side of the asynchronous reset
set_false_path -hold -from [get_ports rst_core_n]

# trst_n resets the TAP asynchronously at any time, so it is bounded by one TCK period.
set_max_delay -ignore_clock_latency $period(tck) -from [get_ports trst_n]
# an asynchronous reset has no hold relation to TCK
set_false_path -hold -from [get_ports trst_n]

# crossings between clocks
set crossings {
  clk_core clk_fab
  clk_fab clk_core
  clk_core tck
  tck clk_core
  test_clk tck
  tck test_clk
}

foreach {from to} $crossings {
  if {$from ni $clocks || $to ni $clocks} continue
  # synchronizers take every signal between these asynchronous clocks, so each path is
  # bounded by one period of the receiving clock and has no hold relation
  set_max_delay -ignore_clock_latency $period($to) -from [get_clocks $from] -to [get_clocks $to]
  # the receiving synchronizer takes any phase, so the crossing has no hold check
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
