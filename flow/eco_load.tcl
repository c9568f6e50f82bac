# An ECO round's database, loaded as the flow loads a stage but with an empty
# SDC: eco.tcl reads the project's constraints once the routed extraction is
# in, so that each port's budget refers to a register chosen on the routed
# tree (at_mean_arrival), and OpenSTA does not take a second SDC over a first.
proc eco_load {database} {
  set empty $::env(RESULTS_DIR)/5_eco_empty.sdc
  set file [open $empty w]
  puts $file "# empty: the ECO reads the project's constraints after its extraction (flow/eco_load.tcl)"
  close $file
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $database [file tail $empty]
}
