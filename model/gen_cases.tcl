#!/usr/bin/env tclsh

set root [file normalize [file join [file dirname [info script]] ..]]
set build [file join $root build model case_gen]
file mkdir $build

set sources [list \
  [file join $root rtl rodna_pkg.sv] \
  [file join $root rtl rodna_tables_pkg.sv] \
  [file join $root model rodna_model_pkg.sv] \
  [file join $root model rodna_case_gen.sv]]
set log [file join $build build.log]
exec verilator --binary -j 4 --unroll-count 1 --unroll-stmts 1 -Wno-fatal -Wno-lint -Wno-style --top-module rodna_case_gen -Mdir $build {*}$sources >& $log

set cases [file join $root tests cases]
foreach name {workload mixed fields malformed resets} {
  file mkdir [file join $cases $name]
}
exec [file join $build Vrodna_case_gen] +output=$cases >@ stdout 2>@ stderr
