# usage, from the project's root:
#   HANDOFF_MODE=func HANDOFF_FINAL=results HANDOFF_OUT=build/handoff openroad -exit -no_init -no_splash scripts/handoff_sdc.tcl
# Reads the mode's committed SDC as sign-off does (its [[mode]] entry's files
# and variables, from the project's root, with propagated clocks on the final
# database and its extraction) and writes what the timer holds:
#   sdc/rodna_dcd.<mode>.sdc          the mode's constraints, resolved
#   model/rodna_dcd.<mode>.model.sdc  the same without the input ports' driving
#                                     cells, for the timing model
# Both corners are loaded, so that each port budget refers to the register
# nearest the mean clock arrival at every corner, and one file serves both.

source [file join [file dirname [info script]] handoff_common.tcl]
proc ::handoff::main {} {
  set mode [::handoff::setting HANDOFF_MODE]
  set ::handoff::name "handoff sdc $mode"
  if {$mode ni [::handoff::modes]} {
    ::handoff::fail "HANDOFF_MODE is '$mode', none of the modes [join [::handoff::modes] {, }]"
  }

  set_thread_count [::handoff::threads]
  suppress_message STA 1212
  set corners [dict keys $::handoff::corners]
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [::handoff::libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  set block [::handoff::read_database]
  foreach corner $corners {
    ::handoff::read_parasitics [::handoff::out spef rodna_dcd.$corner.spef] -corner $corner
  }

  # as sign-off: a latency on a pin is a wish to the tree builder, and a load on
  # a supply port is left out
  rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
  proc ::sta::set_clock_latency_cmd {clock pin args} {
    if {$pin eq "NULL"} {
      real_clock_latency_cmd $clock $pin {*}$args
    } else {
      ::handoff::say "a clock latency on a pin is left out, as sign-off does"
    }
  }
  foreach command {port_ext_pin_cap port_ext_wire_cap} {
    rename ::sta::set_$command ::sta::real_$command
    proc ::sta::set_$command {port args} [format {if {[port_direction $port] ni {power ground}} { real_%s $port {*}$args }} $command]
  }

  # the mode's variables, with sign-off's own for the first corner; the mean
  # clock arrival comes from the built tree
  set setup [::handoff::mode $mode [lindex $corners 0]]
  dict for {key value} [dict get $setup vars] {
    set ::$key $value
    set ::env($key) $value
  }
  set ::clock_tree_built 1
  set here [pwd]
  cd $::handoff::root
  foreach file [dict get $setup sdc] {
    if {[catch {uplevel #0 [list source $file]} message]} {
      set line ?
      regexp {\(file "([^"]*)" line (\d+)\)} $::errorInfo -> file line
      cd $here
      ::handoff::fail "$file:$line: $message"
    }
  }
  cd $here
  set clock_ports {}
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set_propagated_clock $clock
    foreach pin [$clock sources] {
      if {[$pin is_top_level_port]} {
        lappend clock_ports [get_full_name $pin]
      }
    }
  }
  if {![llength $clock_ports]} {
    ::handoff::fail "mode $mode defines no clock on a port"
  }

  file mkdir [::handoff::out sdc] [::handoff::out model]
  set written [::handoff::out model rodna_dcd.$mode.written.sdc]
  write_sdc -no_timestamp -digits 6 $written
  set handle [open $written]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  file delete $written

  set time [sta::unit_scale time]
  set capacitance [sta::unit_scale capacitance]
  set resistance [sta::unit_scale resistance]
  if {abs($time / 1e-9 - 1) > 1e-6 || abs($capacitance / 1e-12 - 1) > 1e-6 || abs($resistance / 1e3 - 1) > 1e-6} {
    ::handoff::fail "the session's units are not ns, pF and kohm: $time s, $capacitance F, $resistance ohm"
  }
  set sources [lmap file [dict get $setup sdc] { string map [list $::handoff::root/ {}] $file }]
  set head [list \
    "# rodna_dcd, mode $mode: [join $sources {, }] as sign-off reads them, resolved by make handoff" \
    "# units: ns, pF, kohm; clocks propagated; port budgets refer to the register" \
    "# nearest the mean clock arrival at [join $corners { and }]"]
  dict for {key value} [dict get $setup vars] {
    lappend head "# variable $key = $value"
  }

  set sdc [::handoff::out sdc rodna_dcd.$mode.sdc]
  set handle [open $sdc w]
  puts $handle [join [concat $head $lines] \n]
  close $handle

  # the timing model counts a clock port's driving cell into every arc, and
  # an input's driving cell into that input's arcs, where the chip's own
  # driver then counts a second time: the model is written from ideal inputs
  set kept {}
  set dropped {}
  foreach line $lines {
    if {[string match set_driving_cell* $line]} {
      if {![regexp {^set_driving_cell .* \[get_ports \{([^{} ]+)\}\]$} $line -> port]} {
        ::handoff::fail "cannot read the driving cell line: $line"
      }
      lappend dropped $port
      continue
    }
    lappend kept $line
  }
  foreach port $clock_ports {
    if {$port ni $dropped} {
      ::handoff::fail "the clock port $port has no driving cell to leave out"
    }
  }
  set model [::handoff::out model rodna_dcd.$mode.model.sdc]
  set handle [open $model w]
  puts $handle [join [concat $head [list "# without the input ports' driving cells (clock ports [join $clock_ports {, }] among them)"] $kept] \n]
  close $handle
  ::handoff::say "clock ports [join $clock_ports {, }]; driving cell left out on [llength $dropped] input ports"
  ::handoff::say "wrote $sdc"
  ::handoff::say "wrote $model"
  ::handoff::finish PASS
}
::handoff::run
