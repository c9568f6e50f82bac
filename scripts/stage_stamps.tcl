# Make judges the flow's stages by file dates, which a checkout or a copied
# build folder changes without changing content, and it doesn't see the hooks.
# Each stage is keyed on the content of its inputs instead.
set root [file dirname [file dirname [file normalize [info script]]]]
lassign $argv action work
set results [file join $work results ihp-sg13g2 rodna_dcd base]
set stamps [file join $work stamps]

proc glob_in {folder patterns} {
  global root
  set found {}
  foreach pattern $patterns {
    lappend found {*}[glob -nocomplain -directory [file join $root $folder] $pattern]
  }
  return [lsort $found]
}

# stages in order, each with the results it makes and the files it reads beyond
# the stages before it
set stages {
  synth 1_synth.odb {clock_period.txt 1_*} {rtl *.sv constraints * flow {config.mk keep_registers.tcl}}
  floorplan 2_floorplan.odb {2_*} {flow {rc.tcl core_size.tcl geometry.tcl tracks.tcl fastroute.tcl preserve.tcl pins.tcl macros.tcl rows.tcl scan.tcl pdn.tcl taps.tcl}}
  place 3_place.odb {3_*} {flow {place.mk stitch.tcl ties.tcl repair.tcl repair_design.tcl}}
  cts 4_cts.odb {4_*} {flow {cts.mk pre_cts.tcl post_cts.tcl clock_tree_edits.tcl clock_balance.tcl} scripts {clock_tree.tcl}}
  grt 5_1_grt.odb {5_1_* route.guide} {flow {route.mk pre_global_route.tcl macro_antennas.tcl}}
  route 5_route.odb {5_2_* 5_3_* 5_route* 5_eco_*} {flow {eco.tcl eco_load.tcl eco_round.tcl repair_design.tcl unrouted.tcl} scripts {clock_arrivals.tcl}}
  final 5_route_eco_4.done {5_route_eco_3.done 5_route_eco_4.done 5_route_pre_eco_5.odb} {flow {eco_final_round.tcl eco_extra_round.tcl}}
  finish 6_final.odb {6_* 5_route_eco_5.done} {flow {eco_capacitance.tcl}}
}

# content and the path below the project's root, so that a key holds in any
# checkout or worktree
proc digest {files} {
  global root
  if {![llength $files]} {
    return none
  }
  set lines {}
  foreach line [split [exec sha256sum {*}$files] \n] {
    regexp {^(\S+)\s+\*?(.*)$} $line -> sum path
    lappend lines "$sum [string range $path [expr {[string length $root] + 1}] end]"
  }
  return [lindex [exec sha256sum << [join $lines \n]] 0]
}

proc stage_files {patterns} {
  global results
  set found {}
  foreach pattern $patterns {
    lappend found {*}[glob -nocomplain -directory $results $pattern]
  }
  return $found
}

# each stage's key covers its own inputs and the key of the stage before
set key ""
set changed 0
set moment [clock seconds]
foreach {stage done outputs inputs} $stages {
  set files {}
  foreach {folder patterns} $inputs {
    lappend files {*}[glob_in $folder $patterns]
  }
  set key [digest $files]-$key
  set key [lindex [exec sha256sum << $key] 0]
  set stamp [file join $stamps $stage]
  set made [stage_files $outputs]
  set complete [file exists [file join $results $done]]
  switch $action {
    check {
      set recorded ""
      if {[file exists $stamp]} {
        set handle [open $stamp]
        set recorded [string trim [read $handle]]
        close $handle
      }
      if {!$changed && $complete && $recorded eq $key} {
        incr moment
        foreach file $made {
          file mtime $file $moment
        }
        puts "stage $stage: current"
      } else {
        set changed 1
        file delete -force {*}$made
        file delete -force $stamp
        puts "stage $stage: to run"
      }
    }
    record {
      if {$complete} {
        file mkdir $stamps
        set handle [open $stamp w]
        puts $handle $key
        close $handle
      }
    }
    default {
      error "usage: stage_stamps.tcl check|record WORK"
    }
  }
}
