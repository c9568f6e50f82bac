# timing repair at both corners, then legalize and join the supplies of new cells
set_dont_use $::env(DONT_USE_CELLS)
# the detailed placement step loads the platform's parasitics again
source $::env(LAYER_PARASITICS_FILE)
source [file join $::env(RODNA_ROOT) flow repair_design.tcl]
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup

# the first setup pass strings buf_1 chains on side paths and then fails on them, so the chains
# are removed and a second pass repairs without buffering
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set linked 0
  foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm X] getNet] getITerms]] {
    if {[$iterm getInst] ne $inst && [string match rebuffer* [[$iterm getInst] getName]]} {
      set linked 1
    }
  }
  if {$linked} {
    lappend chained [$inst getName]
  }
}
puts "rebuffer chains: [llength $chained] buffers"
# remove_buffers without names strips every buffer
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,clone"
}

# hold waits for the tree: with ideal clocks every macro input would get a full
# nanosecond of delay cells that the early SRAM clocks make unnecessary
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

global_connect
