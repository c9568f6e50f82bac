# The SRAMs are clocked ahead of the registers, so their clock pins (A_CLK, and
# the clock gate of each A_BIST_CLK) leave the nets that the tree builder
# balances. post_cts.tcl joins them to an early branch.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set pin A_CLK
  } elseif {[string match *u_macro_clock_gate?u_cell $name]} {
    set pin CLK
  } else {
    continue
  }
  set iterm [$inst findITerm $pin]
  lappend ::sram_clock_pins [list $name $pin [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "sram clocks: [llength $::sram_clock_pins] pins taken off the tree"
if {[llength $::sram_clock_pins] != 26} {
  error "expected the A_CLK pins and macro clock gates of 13 SRAMs"
}

# the tree builder buffers the multiplexers' inputs, which dont_touch forbids;
# the multiplexers are kept again once the tree is built
set ::clock_muxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_*_clock_mux?u_cell [$inst getName]]} {
    $inst setDoNotTouch false
    lappend ::clock_muxes $inst
  }
}
