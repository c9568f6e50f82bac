# usage, from the project's root:
#   HANDOFF_MODE=func HANDOFF_CORNER=slow_1p08V_125C HANDOFF_FINAL=results HANDOFF_OUT=build/handoff \
#     openroad -exit -no_init -no_splash scripts/handoff_model.tcl
# Writes the block's Liberty timing model at one corner in one mode, as
# write_timing_model gives it: model/rodna_dcd_<mode>_<corner>.raw.lib, which
# handoff_patch.tcl derates into lib/. The session loads that corner alone (with
# several, the fast model would carry the slow corner's clock-to-output), the
# mode's SDC without the input ports' driving cells, the corner's SPEF,
# propagated clocks and the SDC's derates, with sign-off's analysis settings.

source [file join [file dirname [info script]] handoff_common.tcl]

proc ::handoff::main {} {
  set mode [::handoff::setting HANDOFF_MODE]
  set corner [::handoff::setting HANDOFF_CORNER]
  set ::handoff::name "handoff model $mode $corner"
  if {$mode ni [::handoff::modes]} {
    ::handoff::fail "HANDOFF_MODE is '$mode', none of the modes [join [::handoff::modes] {, }]"
  }
  ::handoff::corner $corner role

  set_thread_count [::handoff::threads]
  suppress_message STA 1212
  foreach lib [::handoff::libs $corner] {
    read_liberty $lib
  }
  ::handoff::read_database
  set sdc [::handoff::need [::handoff::out model rodna_dcd.$mode.model.sdc] "model SDC of mode $mode"]
  if {[catch {read_sdc $sdc} message]} {
    ::handoff::fail "cannot read $sdc: $message"
  }
  ::handoff::read_parasitics [::handoff::out spef rodna_dcd.$corner.spef]
  ::handoff::analysis
  foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
      ::handoff::fail "the clock [get_name $clock] is not propagated"
    }
  }

  # no timing update ahead of the model: the timer would keep each net's
  # reduced load with the SDC's port load in it, which the model adds again
  set name rodna_dcd_${mode}_$corner
  set lib [::handoff::out model $name.raw.lib]
  write_timing_model -library_name $name -cell_name $::handoff::top $lib
  ::handoff::need $lib "timing model"
  ::handoff::say "wrote $lib"
  ::handoff::finish PASS
}
::handoff::run
