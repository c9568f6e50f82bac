proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc final_database {} {
  return [file normalize [setting ODB build/flow/results/ihp-sg13g2/rodna_dcd/base/6_final.odb]]
}

proc fast_parasitics {} {
  return [file normalize [setting SPEF_FAST build/signoff/rodna_dcd/parasitics/fast_1p32V_m40C.spef]]
}

# messages carry the name in ::title
proc fail {message} {
  puts "$::title: $message"
  puts "$::title: FAIL"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# runs a tool with a time limit, its output into a log
proc run {name limit log args} {
  set start [clock seconds]
  set status [catch {exec timeout $limit {*}$args >& $log} message]
  if {$status} {
    set lines [split [string trimright [read_file $log]] \n]
    foreach line [lrange $lines end-9 end] {
      puts "  $line"
    }
    fail "$name failed, see $log"
  }
  puts "$::title: $name, [expr {[clock seconds] - $start}] s"
}

proc need_tools {tools} {
  foreach tool $tools {
    if {[auto_execok $tool] eq ""} {
      fail "$tool is not installed"
    }
  }
  if {![info exists ::env(PDK_ROOT)]} {
    fail "PDK_ROOT is not set"
  }
}

proc kit_library {} {
  return $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
}

proc slow_liberty {} {
  return [kit_library]/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
}

proc sram_models {} {
  set models {}
  foreach size {256x64 256x48 256x32} {
    lappend models [kit_library]/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v
  }
  lappend models [sram_core_model]
  return $models
}

proc sram_core_model {} {
  return [kit_library]/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
}

proc need_kit_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "missing kit file $file"
    }
  }
}

# netlist from NETLIST, or written from the database without the physical cells
proc final_netlist {database netlist threads} {
  if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
    if {![file readable $::env(NETLIST)]} {
      fail "no netlist at $::env(NETLIST)"
    }
    file copy -force $::env(NETLIST) $netlist
    puts "$::title: netlist $::env(NETLIST)"
    return
  }
  if {![file readable $database]} {
    fail "no database at $database"
  }
  set build [file dirname $netlist]
  set script [file join $build write_netlist.tcl]
  set handle [open $script w]
  puts $handle "read_db {$database}"
  # fillers, decaps, antenna diodes and taps have no function
  puts $handle {set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}}
  puts $handle "write_verilog -remove_cells \$physical {$netlist}"
  close $handle
  run "netlist from $database" 600 [file join $build write_netlist.log] \
    openroad -exit -no_init -no_splash -threads $threads $script
}

# cell models: functions from the Liberty, own models for the clock gate the
# Liberty gives as a state table; returns the own models
proc cell_models {cells} {
  set own_models [lsort [glob -nocomplain tb/sg13g2_*.sv]]
  set own_cells [lmap file $own_models {file rootname [file tail $file]}]
  if {[llength $own_cells] == 0} {
    fail "no cell models in tb/"
  }
  run "cell models" 300 [file join [file dirname $cells] cells.log] \
    yosys -q -p "read_liberty -ignore_miss_func [slow_liberty]; delete $own_cells; opt_clean; write_verilog -noattr $cells"
  return $own_models
}

# -O1 builds faster than Verilator's default -Os and runs as fast
proc verilator_options {top threads objects} {
  return [list --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
    --top-module $top -DFUNCTIONAL +incdir+tb -Mdir $objects]
}
