# usage, from the project's root:
#   HANDOFF_MODE=func HANDOFF_CORNER=slow_1p08V_125C HANDOFF_PORTS=out.tsv HANDOFF_FINAL=results HANDOFF_OUT=build/handoff \
#     openroad -exit -no_init -no_splash scripts/handoff_ports.tcl
# The block's own STA at its ports, as handoff_sta.tcl defines it: the final
# database, the corner's Liberty and SPEF from the hand-off folder, and the
# mode's model SDC (without the input ports' driving cells) with its port
# budgets left out, since each port is launched here at its clock's edge.
# Writes HANDOFF_PORTS, a TSV, with the SDC's derates in its head.

source [file join [file dirname [info script]] handoff_common.tcl]
source [file join [file dirname [info script]] handoff_sta.tcl]

proc ::handoff::main {} {
  set mode [::handoff::setting HANDOFF_MODE]
  set corner [::handoff::setting HANDOFF_CORNER]
  set target [::handoff::setting HANDOFF_PORTS]
  set ::handoff::name "handoff ports $mode $corner"
  if {$target eq ""} {
    ::handoff::fail "HANDOFF_PORTS names no file"
  }
  ::handoff::corner $corner role

  set_thread_count [::handoff::threads]
  suppress_message STA 1212
  foreach lib [::handoff::libs $corner] {
    read_liberty $lib
  }
  ::handoff::read_database

  # the model SDC without its port delays, which refer to registers' clock
  # pins; the derates must be the global early and late factors
  set sdc [::handoff::need [::handoff::out model rodna_dcd.$mode.model.sdc] "model SDC of mode $mode"]
  set handle [open $sdc]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set derates {}
  set loads {}
  set dropped 0
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay } $line]} {
      incr dropped
      continue
    }
    if {[string match set_load* $line]} {
      if {![regexp {^set_load -pin_load ([0-9.eE+-]+) \[get_ports \{([^{} ]+)\}\]$} $line -> load port]} {
        ::handoff::fail "cannot read the load line: $line"
      }
      dict set loads $port $load
    }
    if {[string match set_timing_derate* $line]} {
      if {![regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side factor]} {
        ::handoff::fail "only a global early and late derate is carried into the model: $line"
      }
      dict set derates $side $factor
    }
    lappend kept $line
  }
  if {[lsort [dict keys $derates]] ne {early late}} {
    ::handoff::fail "$sdc gives no early and late derate"
  }
  set bare [file rootname $target].sdc
  set handle [open $bare w]
  puts $handle [join $kept \n]
  close $handle
  if {[catch {read_sdc $bare} message]} {
    ::handoff::fail "cannot read $bare: $message"
  }
  ::handoff::read_parasitics [::handoff::out spef rodna_dcd.$corner.spef]
  ::handoff::analysis

  set clocks [::handoff::sta::port_clocks]
  set inputs [::handoff::sta::ports input $clocks]
  set outputs [::handoff::sta::ports output $clocks]
  ::handoff::say "$dropped port delays left out; clocks [join [lmap clock $clocks { lindex $clock 0 }] {, }]"
  set measured_out [::handoff::sta::measure_outputs $clocks $outputs]
  set measured_in [::handoff::sta::measure_inputs $clocks $inputs]

  # write_timing_model takes each port's worst path without derates, which
  # need not be the worst path with them (trst_n on pass-13, 6.2 ps apart)
  unset_timing_derate
  set nominal_out [::handoff::sta::measure_outputs $clocks $outputs]
  set nominal_in [::handoff::sta::measure_inputs $clocks $inputs]
  set measured_out [::handoff::sta::add_nominal $measured_out $nominal_out]
  set measured_in [::handoff::sta::add_nominal $measured_in $nominal_in]
  set head [list mode $mode corner $corner early [dict get $derates early] late [dict get $derates late] \
              inputs [llength $inputs] outputs [llength $outputs]]
  # the resistance between each output's driver and its pin, behind which the
  # block's STA sees the port load that the model puts at the driver
  set spef [::handoff::out spef rodna_dcd.$corner.spef]
  set resistances [::handoff::port_resistance $spef [lmap port $outputs { get_full_name $port }]]
  ::handoff::sta::write $target $head $clocks $loads $resistances $measured_in $measured_out
  ::handoff::say "[dict size $measured_in] input and [dict size $measured_out] output values into $target"
  ::handoff::finish PASS
}
::handoff::run
