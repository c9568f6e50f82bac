#!/usr/bin/env tclsh

set root [file normalize [file join [file dirname [info script]] ..]]
set build [file join $root build model check]
file mkdir $build

set sources [list \
  [file join $root rtl rodna_pkg.sv] \
  [file join $root rtl rodna_tables_pkg.sv] \
  [file join $root model rodna_model_pkg.sv] \
  [file join $root model rodna_model_check.sv]]
set log [file join $build build.log]
exec verilator --binary -j 4 --unroll-count 1 --unroll-stmts 1 -Wno-fatal -Wno-lint -Wno-style --top-module rodna_model_check -Mdir $build {*}$sources >& $log
exec [file join $build Vrodna_model_check] >@ stdout 2>@ stderr
