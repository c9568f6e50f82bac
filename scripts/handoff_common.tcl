# Shared by the handoff_*.tcl scripts: settings, verdicts, corners and the
# sign-off configuration's [[mode]] and [[macro]] entries. Runs in openroad and
# in tclsh. Settings come from the environment (mk/handoff.mk sets them):
#   HANDOFF_FINAL    the flow's results folder with 6_final.odb, .gds, .v
#   HANDOFF_OUT      the hand-off folder (build/handoff)
#   HANDOFF_CONFIG   the sign-off configuration (signoff/rodna_dcd.toml)
#   HANDOFF_THREADS  threads for each openroad session (1)

namespace eval ::handoff {
  variable root [file normalize [file join [file dirname [info script]] ..]]
  variable name handoff
  variable top rodna_dcd
  # the corners of the timing views: the flow's slow and fast libraries, and
  # sign-off's capacitance spread on its one extraction
  variable corners {
    slow_1p08V_125C {role slow stdcell sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C scale 1.12}
    fast_1p32V_m40C {role fast stdcell sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C scale 0.88}
  }
  # ohms per cut, as sign-off sets them on the technology before extraction
  variable cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  # master classes that carry no logic: fill, decap, tap, end cap, antenna diode
  variable physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
    ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
}

proc ::handoff::setting {key {default ""}} {
  if {[info exists ::env($key)] && $::env($key) ne ""} {
    return $::env($key)
  }
  return $default
}

# the verdict is the last line of a check's output
proc ::handoff::finish {verdict} {
  puts "$::handoff::name: $verdict"
  flush stdout
  exit [expr {$verdict ne "PASS"}]
}

proc ::handoff::fail {message} {
  finish "FAIL $message"
}

proc ::handoff::say {message} {
  puts "$::handoff::name: $message"
  flush stdout
}

proc ::handoff::need {path what} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "no $what: $path"
  }
  return $path
}

proc ::handoff::final {} {
  return [file normalize [setting HANDOFF_FINAL [file join $::handoff::root build/flow/results/ihp-sg13g2/rodna_dcd/base]]]
}

proc ::handoff::out {args} {
  set folder [file normalize [setting HANDOFF_OUT [file join $::handoff::root build/handoff]]]
  return [file join $folder {*}$args]
}

proc ::handoff::threads {} {
  set count [setting HANDOFF_THREADS 1]
  if {![string is integer -strict $count] || $count < 1 || $count > 3} {
    fail "HANDOFF_THREADS is $count; give 1 to 3"
  }
  return $count
}

proc ::handoff::platform {} {
  set folder [setting PLATFORM_DIR]
  if {$folder eq ""} {
    if {[setting FLOW_HOME] eq ""} {
      fail "neither PLATFORM_DIR nor FLOW_HOME is set"
    }
    set folder [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
  }
  return $folder
}

proc ::handoff::corner {corner key} {
  if {![dict exists $::handoff::corners $corner]} {
    fail "unknown corner $corner; known are [join [dict keys $::handoff::corners] {, }]"
  }
  return [dict get $::handoff::corners $corner $key]
}

# the corner's Liberty files as flow/config.mk gives them: the platform's
# standard cells and the kit's SRAM views of the macros in the configuration
proc ::handoff::libs {corner {with_macros 1}} {
  set libs [list [need [file join [platform] lib [corner $corner stdcell].lib] "standard-cell Liberty"]]
  if {$with_macros} {
    if {[setting PDK_ROOT] eq ""} {
      fail "PDK_ROOT is not set"
    }
    foreach macro [macros] {
      lappend libs [need [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib ${macro}_[corner $corner sram].lib] "Liberty of $macro"]
    }
  }
  return $libs
}

proc ::handoff::tech_lefs {} {
  set lefs [list [need [file join [platform] lef sg13g2_tech.lef] "technology LEF"] \
                 [need [file join [platform] lef sg13g2_stdcell.lef] "standard-cell LEF"]]
  return $lefs
}

# ---------------------------------------------------------------------------
# The sign-off configuration: a strict reader for the tables it needs. Every
# line inside a [[mode]] or [[macro]] entry must be understood; other tables
# are skipped whole.

proc ::handoff::toml_value {text file line} {
  set text [string trim $text]
  if {[regexp {^"([^"\\]*)"$} $text -> value]} {
    return [list string $value]
  }
  if {[regexp {^-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?$} $text]} {
    return [list number $text]
  }
  if {[regexp {^(true|false)$} $text]} {
    return [list bool $text]
  }
  if {[regexp {^\[(.*)\]$} $text -> inner]} {
    set items {}
    set inner [string trim $inner]
    while {$inner ne ""} {
      if {![regexp {^"([^"\\]*)"\s*(,\s*)?(.*)$} $inner -> item comma rest]} {
        fail "$file:$line: cannot read the array $text"
      }
      lappend items $item
      set inner [string trim $rest]
      if {$comma eq "" && $inner ne ""} {
        fail "$file:$line: cannot read the array $text"
      }
    }
    return [list array $items]
  }
  if {[regexp {^\{(.*)\}$} $text -> inner]} {
    set table {}
    set inner [string trim $inner]
    while {$inner ne ""} {
      if {![regexp {^([A-Za-z0-9_-]+)\s*=\s*("[^"\\]*"|\[[^\]]*\]|[-0-9.eE+]+|true|false)\s*(,\s*)?(.*)$} $inner -> key value comma rest]} {
        fail "$file:$line: cannot read the table $text"
      }
      dict set table $key [toml_value $value $file $line]
      set inner [string trim $rest]
      if {$comma eq "" && $inner ne ""} {
        fail "$file:$line: cannot read the table $text"
      }
    }
    return [list table $table]
  }
  fail "$file:$line: cannot read the value $text"
}

# {kind {fields} ...} for the [[mode]] and [[macro]] entries, and the [vars]
proc ::handoff::read_config {} {
  variable config_entries
  variable config_vars
  if {[info exists config_entries]} {
    return
  }
  set config_entries {}
  set config_vars {}
  set main [file join $::handoff::root [setting HANDOFF_CONFIG signoff/rodna_dcd.toml]]
  set files [list $main]
  for {set at 0} {$at < [llength $files]} {incr at} {
    set file [need [lindex $files $at] "sign-off configuration"]
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set section top
    set fields {}
    set number 0
    set pending ""
    foreach raw $lines {
      incr number
      set text [string trim [regsub {\s+#[^"]*$} $raw ""]]
      if {$pending ne ""} {
        # a value that spans lines, in a table that is skipped
        if {[string match {*]} $text] && ![string match {\[*} $raw]} {
          set pending ""
        }
        continue
      }
      if {$text eq "" || [string index $text 0] eq "#"} continue
      if {[regexp {^\[\[([A-Za-z0-9_.]+)\]\]$} $text -> header] || [regexp {^\[([A-Za-z0-9_.]+)\]$} $text -> header]} {
        if {$section in {mode macro}} {
          lappend config_entries $section $fields
        }
        set section [expr {[string match {\[\[*} $text] ? $header : "table:$header"}]
        set fields {}
        continue
      }
      if {![regexp {^([A-Za-z0-9_.-]+)\s*=\s*(.*)$} $text -> key value]} {
        if {$section in {mode macro top table:vars}} {
          fail "$file:$number: cannot read the line: $raw"
        }
        continue
      }
      if {$section in {mode macro top table:vars}} {
        # arrays that span lines are read only where they are skipped
        if {[string match {\[*} $value] && ![string match {*]} $value]} {
          if {$section eq "mode" || $section eq "table:vars" || ($section eq "macro" && $key eq "name")} {
            fail "$file:$number: an array over several lines is not read here: $raw"
          }
          set pending $key
          continue
        }
      } else {
        if {[string match {\[*} $value] && ![string match {*]} $value]} {
          set pending $key
        }
        continue
      }
      switch $section {
        top {
          if {$key eq "include"} {
            lassign [toml_value $value $file $number] kind items
            if {$kind ne "array"} {
              fail "$file:$number: include is not an array"
            }
            foreach item $items {
              lappend files [file join $::handoff::root $item]
            }
          }
        }
        table:vars {
          lassign [toml_value $value $file $number] kind item
          if {$kind ne "string"} {
            fail "$file:$number: only strings are read in \[vars\]"
          }
          dict set config_vars $key $item
        }
        mode {
          if {$key ni {name sdc corners vars}} {
            fail "$file:$number: a \[\[mode\]\] key that is not read here: $key"
          }
          dict set fields $key [toml_value $value $file $number]
        }
        macro {
          if {$key eq "name"} {
            dict set fields $key [toml_value $value $file $number]
          }
        }
      }
    }
    if {$pending ne ""} {
      fail "$file: the array of $pending does not end"
    }
    if {$section in {mode macro}} {
      lappend config_entries $section $fields
    }
  }
}

proc ::handoff::expand {text} {
  variable config_vars
  while {[regexp {\$([A-Za-z_][A-Za-z0-9_]*)} $text -> key]} {
    if {[dict exists $config_vars $key]} {
      set value [dict get $config_vars $key]
    } elseif {[info exists ::env($key)]} {
      set value $::env($key)
    } else {
      fail "the configuration names \$$key, which neither \[vars\] nor the environment gives"
    }
    regsub "\\\$$key\\y" $text [string map {\\ \\\\ & \\&} $value] text
  }
  return $text
}

proc ::handoff::macros {} {
  variable config_entries
  read_config
  set names {}
  foreach {kind fields} $config_entries {
    if {$kind ne "macro"} continue
    if {![dict exists $fields name] || [lindex [dict get $fields name] 0] ne "string"} {
      fail "a \[\[macro\]\] entry has no name"
    }
    lappend names [lindex [dict get $fields name] 1]
  }
  return $names
}

proc ::handoff::modes {} {
  variable config_entries
  read_config
  set names {}
  foreach {kind fields} $config_entries {
    if {$kind ne "mode"} continue
    if {![dict exists $fields name] || [lindex [dict get $fields name] 0] ne "string"} {
      fail "a \[\[mode\]\] entry has no name"
    }
    lappend names [lindex [dict get $fields name] 1]
  }
  if {![llength $names]} {
    fail "the configuration has no \[\[mode\]\]"
  }
  return $names
}

# {sdc {files} vars {name value ...}} of a mode, with sign-off's own variables
proc ::handoff::mode {name corner} {
  variable config_entries
  read_config
  foreach {kind fields} $config_entries {
    if {$kind ne "mode" || [lindex [dict get $fields name] 1] ne $name} continue
    if {![dict exists $fields sdc]} {
      fail "mode $name has no sdc"
    }
    lassign [dict get $fields sdc] type files
    if {$type eq "string"} {
      set files [list $files]
    } elseif {$type ne "array"} {
      fail "the sdc of mode $name is neither a string nor an array"
    }
    set sdc {}
    foreach file $files {
      lappend sdc [need [file join $::handoff::root [expand $file]] "SDC of mode $name"]
    }
    set vars {}
    if {[dict exists $fields vars]} {
      lassign [dict get $fields vars] type table
      if {$type ne "table"} {
        fail "the vars of mode $name are not a table"
      }
      dict for {key value} $table {
        dict set vars $key [lindex $value 1]
      }
    }
    dict set vars SIGNOFF_CORNER $corner
    dict set vars SIGNOFF_ROLE [corner $corner role]
    dict set vars SIGNOFF_MODE $name
    return [list sdc $sdc vars $vars]
  }
  fail "the configuration has no mode $name"
}

# the block's port timing as handoff_ports.tcl writes it:
# {head {key value} clock {name {port period rise fall}} load {port pF}
#  in {{port clock rf edge kind} {value D L m endpoint}} out {{port clock edge rf} {late early}}}
proc ::handoff::read_ports {file} {
  set handle [open [::handoff::need $file "port timing"]]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set found [dict create head {} clock {} in {} out {} load {} rnet {}]
  if {[lindex $lines end] ne "end"} {
    ::handoff::fail "$file does not end with 'end': it was cut short"
  }
  set number 0
  foreach line [lrange $lines 0 end-1] {
    incr number
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      head {
        if {[llength $fields] != 3} { ::handoff::fail "$file:$number: cannot read: $line" }
        dict set found head [lindex $fields 1] [lindex $fields 2]
      }
      clock {
        if {[llength $fields] != 6} { ::handoff::fail "$file:$number: cannot read: $line" }
        dict set found clock [lindex $fields 1] [lrange $fields 2 end]
      }
      load - rnet {
        if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} { ::handoff::fail "$file:$number: cannot read: $line" }
        dict set found [lindex $fields 0] [lindex $fields 1] [lindex $fields 2]
      }
      in {
        if {[llength $fields] != 12 || [lindex $fields 3] ni {rise fall} || [lindex $fields 4] ni {rise fall}
            || [lindex $fields 5] ni {setup hold}} {
          ::handoff::fail "$file:$number: cannot read: $line"
        }
        foreach value [concat [lrange $fields 6 9] [lindex $fields 11]] {
          if {![string is double -strict $value]} { ::handoff::fail "$file:$number: cannot read: $line" }
        }
        dict set found in [lrange $fields 1 5] [lrange $fields 6 end]
      }
      out {
        if {[llength $fields] != 8 || [lindex $fields 3] ni {rise fall} || [lindex $fields 4] ni {rise fall}
            || ![string is double -strict [lindex $fields 5]] || ![string is double -strict [lindex $fields 7]]} {
          ::handoff::fail "$file:$number: cannot read: $line"
        }
        dict set found out [lrange $fields 1 4] [lrange $fields 5 7]
      }
      default {
        ::handoff::fail "$file:$number: cannot read: $line"
      }
    }
  }
  return $found
}

# {port ohms}: the resistance of each named port's net in a SPEF, the sum of
# the net's resistors (at least the resistance from its driver to the port)
proc ::handoff::port_resistance {spef ports} {
  set handle [open [need $spef "SPEF"]]
  set names {}
  set unit ""
  set section ""
  set found {}
  set wanted {}
  foreach port $ports {
    dict set wanted $port 1
  }
  set net_ports {}
  set sum 0.0
  while {[gets $handle line] >= 0} {
    if {$section eq "res"} {
      if {[string match {\*END*} $line]} {
        foreach port $net_ports {
          dict set found $port [expr {$sum * $unit}]
        }
        set section ""
        continue
      }
      if {[scan $line {%d %s %s %g} index from to ohms] != 4} {
        close $handle
        fail "$spef: cannot read the resistor line '$line'"
      }
      set sum [expr {$sum + $ohms}]
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      set section net
      set net_ports {}
      set sum 0.0
      continue
    }
    if {$section eq "net"} {
      if {[regexp {^\*P (\S+) } $line -> name]} {
        if {[dict exists $names $name]} {
          set name [dict get $names $name]
        }
        if {[dict exists $wanted $name]} {
          lappend net_ports $name
        }
      } elseif {$line eq "*RES"} {
        set section [expr {[llength $net_ports] ? "res" : ""}]
      } elseif {[string match {\*END*} $line]} {
        foreach port $net_ports {
          dict set found $port 0.0
        }
        set section ""
      }
      continue
    }
    if {$unit eq "" && [regexp {^\*R_UNIT ([0-9.eE+-]+) (OHM|KOHM)$} $line -> value word]} {
      set unit [expr {$value * ($word eq "KOHM" ? 1000.0 : 1.0)}]
    } elseif {$line eq "*NAME_MAP"} {
      set section map
    } elseif {$section eq "map"} {
      if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
        dict set names $index [string map {\\ {}} $name]
      } elseif {$line ne ""} {
        set section ""
      }
    }
  }
  close $handle
  if {$unit eq ""} {
    fail "$spef has no *R_UNIT line"
  }
  return $found
}

# ---------------------------------------------------------------------------
# openroad only

proc ::handoff::read_database {} {
  set odb [need [file join [final] 6_final.odb] "final database"]
  if {[catch {read_db $odb} message]} {
    fail "cannot read $odb: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $::handoff::top} {
    fail "$odb holds no block $::handoff::top"
  }
  return $block
}

# the SPEF, with the divider that its header gives, as sign-off reads it
proc ::handoff::read_parasitics {spef args} {
  need $spef "SPEF"
  set handle [open $spef]
  set divider ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $handle
  if {$divider eq ""} {
    fail "$spef has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

# sign-off's analysis settings beyond the SDC
proc ::handoff::analysis {} {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# ---------------------------------------------------------------------------
# write_timing_model leaves the SDC's set_timing_derate out of its own search.
# The model session carries the derates in its delay views instead: the late
# (max) views scale every cell delay table of the Liberty files and every
# resistance of the SPEF by the late derate, the early (min) views by the early
# one. Transition and constraint tables stay as they are, as under a derate.

# a copy of a Liberty file with each cell_rise and cell_fall table scaled
proc ::handoff::scale_liberty {source target factor} {
  set handle [open [need $source "Liberty file"]]
  set lines [split [read $handle] \n]
  close $handle
  set out {}
  set depth 0
  set inside 0
  set values 0
  set scaled 0
  set number 0
  foreach line $lines {
    incr number
    if {!$inside && [regexp {^\s*(cell_rise|cell_fall)\s*\(} $line]} {
      if {![regexp {^\s*(cell_rise|cell_fall)\s*\([^()]*\)\s*\{\s*$} $line]} {
        fail "$source:$number: cannot read the table header: $line"
      }
      set inside 1
      set depth 0
      incr scaled
    }
    if {$inside} {
      if {[regexp {^\s*values\s*\(} $line]} {
        set values 1
      }
      if {$values} {
        # numbers inside quotes, each row one string
        set parts [split $line \"]
        if {[llength $parts] % 2 == 0} {
          fail "$source:$number: unbalanced quotes in a table: $line"
        }
        for {set at 1} {$at < [llength $parts]} {incr at 2} {
          set row {}
          foreach item [split [lindex $parts $at] ,] {
            set item [string trim $item]
            if {![string is double -strict $item]} {
              fail "$source:$number: '$item' is no number in a table: $line"
            }
            lappend row [format %.6g [expr {$item * $factor}]]
          }
          lset parts $at [join $row ", "]
        }
        set line [join $parts \"]
        if {[regexp {\)\s*;} $line]} {
          set values 0
        }
      }
      incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
      if {$depth == 0} {
        if {$values} {
          fail "$source:$number: a table ends inside its values"
        }
        set inside 0
      }
    }
    lappend out $line
  }
  if {$inside || !$scaled} {
    fail "$source: [expr {$scaled ? "a table does not end" : "no cell_rise or cell_fall table"}]"
  }
  set handle [open $target w]
  puts -nonewline $handle [join $out \n]
  close $handle
  return $scaled
}

# a copy of a SPEF with its resistance unit scaled
proc ::handoff::scale_spef {source target factor} {
  set handle [open [need $source "SPEF"]]
  fconfigure $handle -translation binary
  set text [read $handle]
  close $handle
  set head [string range $text 0 [string first "\n*D_NET" $text]]
  if {![regexp -line {^\*R_UNIT ([0-9.eE+-]+) (OHM|KOHM)$} $head -> unit word]} {
    fail "$source has no *R_UNIT line"
  }
  regsub -line {^\*R_UNIT [^\n]*$} $text "*R_UNIT [format %.6g [expr {$unit * $factor}]] $word" text
  set handle [open $target w]
  fconfigure $handle -translation binary
  puts -nonewline $handle $text
  close $handle
}

# runs a script's main procedure; an error is a failure with its trace
proc ::handoff::run {} {
  if {[catch {::handoff::main} message]} {
    puts $::errorInfo
    fail "error: $message"
  }
}
