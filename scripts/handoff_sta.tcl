# Port timing as a Liberty timing model defines it, measured by STA in openroad.
# Sourced by handoff_ports.tcl (the block) and handoff_agree.tcl (the model in
# a one-instance top), so that both sides are measured alike.
#
# For an input p and a clock c, with p launched at c's edge at time 0 and only
# c's own registers capturing:
#   setup = max over paths of  D - L + m   (late data, early capture clock)
#   hold  = max over paths of  L - D + m   (early data, late capture clock)
# where D is the data arrival at the register (from the ideal port), L
# the capture clock's latency from the clock port and m the library's check
# time. These are the values that write_timing_model writes as setup_* and
# hold_* constraints. For an output o: the latest (and the earliest) arrival at
# o after the launching clock edge, at the load that the SDC gives the port.
# Clock uncertainty and the port budgets are the chip's and stay out.

namespace eval ::handoff::sta {}

proc ::handoff::sta::ns {seconds} {
  return [format %.5f [expr {$seconds * 1e9}]]
}

# clocks defined on ports: {name port period rise fall}
proc ::handoff::sta::port_clocks {} {
  set found {}
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set ports {}
    foreach pin [$clock sources] {
      if {[$pin is_top_level_port]} {
        lappend ports [get_full_name $pin]
      }
    }
    if {[llength $ports] != 1} {
      ::handoff::fail "clock [get_name $clock] has [llength $ports] source ports; one is measured"
    }
    lappend found [list [get_name $clock] [lindex $ports 0] [ns [$clock period]] [ns [$clock time rise]] [ns [$clock time fall]]]
  }
  return $found
}

# the ports, by direction, without clock sources and supplies
proc ::handoff::sta::ports {direction clocks} {
  set clock_ports [lmap clock $clocks { lindex $clock 1 }]
  set found {}
  foreach port [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [sta::port_direction $port] in {power ground}} continue
    lappend found $port
  }
  return [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $found]
}

proc ::handoff::sta::edge {mark} {
  switch -- $mark {
    ^ - rise { return rise }
    v - fall { return fall }
  }
  ::handoff::fail "cannot read the transition '$mark'"
}

# {key {value D L m endpoint}} with key {in port clock input_rf capture_edge setup|hold}
proc ::handoff::sta::measure_inputs {clocks inputs} {
  set found {}
  # only a clock's own registers capture what it launches
  foreach one $clocks {
    foreach other $clocks {
      if {[lindex $one 0] ne [lindex $other 0]} {
        set_false_path -from [get_clocks [lindex $one 0]] -to [get_clocks [lindex $other 0]]
      }
    }
  }
  foreach clock $clocks {
    lassign $clock name port period rise fall
    # replaces the previous clock's delays
    set_input_delay 0 -clock [get_clocks $name] $inputs
    sta::find_requireds
    # a register clocked on both edges of the clock is searched edge by edge
    set both [expr {[llength [all_registers -rise_clock [get_clocks $name]]] && [llength [all_registers -fall_clock [get_clocks $name]]]}]
    set reached 0
    foreach input $inputs {
      # a port whose paths meet no check of this clock has no required time
      set vertex [lindex [[sta::get_port_pin $input] vertices] 0]
      set constrained 0
      foreach rf {rise fall} {
        foreach side {max min} {
          set iterator [$vertex path_iterator $rf $side]
          while {[$iterator has_next]} {
            set path [$iterator next]
            # unconstrained, the slack is 1e30 s
            if {abs([$path slack]) < 1.0} {
              set constrained 1
            }
          }
          $iterator finish
        }
      }
      if {!$constrained} continue
      incr reached
      set port [get_full_name $input]
      foreach rf {rise fall} {
        set searches [expr {$both ? [list -rise_to [get_clocks $name] -fall_to [get_clocks $name]] : [list -to [get_clocks $name]]}]
        foreach {to target} $searches {
          set ends [find_timing_paths -${rf}_from $input $to $target -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
          # Under a maximum delay that ignores clock latency (trst_n) the slack
          # leaves the capture clock's latency out, so the worst-slack endpoint
          # need not have the largest D - L + m: every endpoint is measured
          # (pass-17: u_tap.state[5] has the worst slack, u_tap.state[4] the
          # largest setup, 5.0 ps above it, as write_timing_model gives it).
          if {[llength [lmap end $ends { expr {[$end is_path_delay] ? $end : [continue]} }]]} {
            set ends [find_timing_paths -${rf}_from $input $to $target -path_delay min_max -group_path_count 100000 -endpoint_path_count 1]
          }
          foreach end $ends {
            if {![$end is_check] && ![$end is_path_delay] && ![$end is_gated_clock]} continue
            if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $name} continue
            set capture [edge [[$end target_clk_edge] transition]]
            set data [$end data_arrival_time]
            set latency [$end target_clk_delay]
            set margin [$end margin]
            if {[$end min_max] eq "max"} {
              set kind setup
              set value [expr {$data - $latency + $margin}]
            } else {
              set kind hold
              set value [expr {$latency - $data + $margin}]
            }
            set key [list in $port $name $rf $capture $kind]
            if {![dict exists $found $key] || [ns $value] > [lindex [dict get $found $key] 0]} {
              dict set found $key [list [ns $value] [ns $data] [ns $latency] [ns $margin] [get_full_name [$end pin]]]
            }
          }
        }
      }
    }
    ::handoff::say "clock $name: [llength $inputs] inputs, $reached meet its checks"
  }
  return $found
}

# {key {late early}} with key {out port clock launch_edge output_rf}
proc ::handoff::sta::measure_outputs {clocks outputs} {
  set names [lmap clock $clocks { lindex $clock 0 }]
  set found {}
  sta::worst_slack_cmd max
  foreach output $outputs {
    set port [get_full_name $output]
    set vertex [lindex [[sta::get_port_pin $output] vertices] 0]
    foreach rf {rise fall} {
      foreach side {max min} {
        set iterator [$vertex path_iterator $rf $side]
        while {[$iterator has_next]} {
          set path [$iterator next]
          set tag [$path tag]
          if {![regexp {^[0-9]+ \S+ ([\^v])(max|min) (\S+) ([\^v]) } $tag -> mark tag_side clock launch]} {
            $iterator finish
            ::handoff::fail "cannot read the path tag '$tag' at $port"
          }
          if {$clock ni $names} continue
          set launch [edge $launch]
          set time [expr {[$path arrival] - [[sta::find_clock $clock] time $launch]}]
          set key [list out $port $clock $launch [edge $mark]]
          set at [expr {$side eq "max" ? 0 : 1}]
          set value [expr {[dict exists $found $key] ? [dict get $found $key] : {{} {}}}]
          set old [lindex $value $at]
          if {$old eq "" || ($side eq "max" && [ns $time] > $old) || ($side eq "min" && [ns $time] < $old)} {
            lset value $at [ns $time]
            dict set found $key $value
          }
        }
        $iterator finish
      }
    }
  }
  return $found
}

# each measured value with the worst value of its key without derates appended
proc ::handoff::sta::add_nominal {measured nominal} {
  dict for {key value} $measured {
    if {![dict exists $nominal $key]} {
      ::handoff::fail "no value without derates for [join $key { }]"
    }
    dict set measured $key [linsert $value end [lindex [dict get $nominal $key] 0]]
  }
  return $measured
}

# the measurements into a TSV file: one line a value, and a last 'end' line
proc ::handoff::sta::write {file head clocks loads resistances inputs outputs} {
  set handle [open $file w]
  foreach {key value} $head {
    puts $handle [join [list head $key $value] \t]
  }
  foreach clock $clocks {
    puts $handle [join [concat clock $clock] \t]
  }
  dict for {port load} $loads {
    puts $handle [join [list load $port $load] \t]
  }
  dict for {port ohms} $resistances {
    puts $handle [join [list rnet $port [format %.2f $ohms]] \t]
  }
  dict for {key value} $inputs {
    puts $handle [join [concat $key $value] \t]
  }
  dict for {key value} $outputs {
    puts $handle [join [concat $key $value] \t]
  }
  puts $handle end
  close $handle
}
