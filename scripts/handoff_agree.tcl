# usage, from the project's root:
#   HANDOFF_MODE=func HANDOFF_CORNER=slow_1p08V_125C HANDOFF_PORTS=block.tsv HANDOFF_OUT=build/handoff \
#     openroad -exit -no_init -no_splash scripts/handoff_agree.tcl
# Checks that the timing model's port timing agrees with the block's own STA
# at its ports. The model (lib/rodna_dcd_<mode>_<corner>.lib) is read afresh
# in a one-instance top beside the kit's views, its clocks and output loads as
# the block's SDC gives them, no derate and no driver, and measured as
# handoff_sta.tcl defines it; HANDOFF_PORTS holds the block's figures
# (handoff_ports.tcl). The model is read with -max and its early companion
# with -min. Each input's setup and hold must agree within HANDOFF_TOLERANCE
# ns (5 ps); each output's latest and earliest clock-to-output within that plus
# its load times the resistance of its net. Every figure of either side must
# have its match on the other.

source [file join [file dirname [info script]] handoff_common.tcl]
source [file join [file dirname [info script]] handoff_sta.tcl]
source [file join [file dirname [info script]] handoff_top.tcl]

# derived in doc/integration.rst, "Timing model and hand-off checks": 5 ps, and
# for an output the port load times the resistance in front of it
set ::handoff::tolerance 0.005

proc ::handoff::main {} {
  set mode [::handoff::setting HANDOFF_MODE]
  set corner [::handoff::setting HANDOFF_CORNER]
  set ::handoff::name "handoff agree $mode $corner"
  set tolerance [::handoff::setting HANDOFF_TOLERANCE $::handoff::tolerance]
  if {![string is double -strict $tolerance] || $tolerance <= 0} {
    ::handoff::fail "HANDOFF_TOLERANCE is '$tolerance'"
  }
  set block [::handoff::read_ports [::handoff::setting HANDOFF_PORTS]]
  if {[dict get $block head mode] ne $mode || [dict get $block head corner] ne $corner} {
    ::handoff::fail "the block's figures are of [dict get $block head mode] [dict get $block head corner]"
  }
  set lib [::handoff::need [::handoff::out lib rodna_dcd_${mode}_$corner.lib] "timing model"]
  set early_lib [::handoff::need [::handoff::out lib rodna_dcd_${mode}_$corner.early.lib] "early timing model"]
  set lef [::handoff::need [::handoff::out rodna_dcd.lef] "LEF abstract"]
  file mkdir [::handoff::out check]

  set_thread_count [::handoff::threads]
  suppress_message STA 1212
  set libs [lmap file [::handoff::libs $corner 0] { list $file {} }]
  lappend libs [list $lib -max] [list $early_lib -min]
  ::handoff::top::load $lef $libs [::handoff::out check top.$mode.$corner.v]
  ::handoff::top::cell

  # the block's clocks on the top's ports, and its output loads
  dict for {name clock} [dict get $block clock] {
    lassign $clock port period rise fall
    create_clock -name $name -period $period -waveform [list $rise $fall] [get_ports $port]
    set_propagated_clock [get_clocks $name]
  }
  dict for {port load} [dict get $block load] {
    set_load -pin_load $load [get_ports $port]
  }
  ::handoff::analysis
  set clocks [::handoff::sta::port_clocks]
  set outputs [::handoff::sta::measure_outputs $clocks [::handoff::sta::ports output $clocks]]
  set inputs [::handoff::sta::measure_inputs $clocks [::handoff::sta::ports input $clocks]]

  # the model's figures against the block's
  set failed {}
  set worst [dict create setup {0 -} hold {0 -} late {0 -} early {0 -} late_margin {1e9 -} early_margin {1e9 -}]
  set counts [dict create setup 0 hold 0 late 0 early 0]
  dict for {key value} $inputs {
    set key [lrange $key 1 end]
    set kind [lindex $key end]
    if {![dict exists $block in $key]} {
      lappend failed "the model has a $kind of [join $key { }] that the block has not"
      continue
    }
    set difference [expr {[lindex $value 0] - [lindex [dict get $block in $key] 0]}]
    dict incr counts $kind
    if {abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list [format %.4f $difference] [join $key { }]]
    }
    if {abs($difference) > $tolerance} {
      lappend failed [format "%s %s: model %.4f, block %.4f, %+.4f ns" $kind [join [lrange $key 0 3] { }] [lindex $value 0] [lindex [dict get $block in $key] 0] $difference]
    }
  }
  dict for {key value} [dict get $block in] {
    if {![dict exists $inputs [concat in $key]]} {
      lappend failed "the block has a [lindex $key end] of [join $key { }] that the model has not"
    }
  }
  dict for {key value} $outputs {
    set key [lrange $key 1 end]
    if {![dict exists $block out $key]} {
      lappend failed "the model has a clock-to-output [join $key { }] that the block has not"
      continue
    }
    set port [lindex $key 0]
    if {![dict exists $block load $port] || ![dict exists $block rnet $port]} {
      lappend failed "the block's figures give no load or resistance for $port"
      continue
    }
    set allowed [expr {$tolerance + 1e-3 * [dict get $block load $port] * [dict get $block rnet $port]}]
    foreach side {late early} model $value figure [lrange [dict get $block out $key] 0 1] {
      if {$figure eq "" || $model eq ""} {
        lappend failed "clock-to-output [join $key { }]: no $side arrival on [expr {$figure eq "" ? "the block" : "the model"}]"
        continue
      }
      set difference [expr {$model - $figure}]
      dict incr counts $side
      if {abs($difference) > abs([lindex [dict get $worst $side] 0])} {
        dict set worst $side [list [format %.4f $difference] [join $key { }]]
      }
      if {$allowed - abs($difference) < [lindex [dict get $worst ${side}_margin] 0]} {
        dict set worst ${side}_margin [list [format %.4f [expr {$allowed - abs($difference)}]] [join $key { }]]
      }
      if {abs($difference) > $allowed} {
        lappend failed [format "%s clock-to-output %s: model %.4f, block %.4f, %+.4f ns, allowed %.4f" $side [join $key { }] $model $figure $difference $allowed]
      }
    }
  }
  dict for {key value} [dict get $block out] {
    if {![dict exists $outputs [concat out $key]]} {
      lappend failed "the block has a clock-to-output [join $key { }] that the model has not"
    }
  }

  foreach kind {setup hold late early} {
    set what [dict get {setup "setup" hold "hold" late "latest clock-to-output" early "earliest clock-to-output"} $kind]
    ::handoff::say [format "%4d %s figures, largest difference %s ns (%s)" [dict get $counts $kind] $what {*}[dict get $worst $kind]]
  }
  foreach side {late early} {
    ::handoff::say "least room left on the [expr {$side eq "late" ? "latest" : "earliest"}] clock-to-output: [lindex [dict get $worst ${side}_margin] 0] ns ([lindex [dict get $worst ${side}_margin] 1])"
  }
  foreach line [lrange $failed 0 29] {
    ::handoff::say "  $line"
  }
  if {[llength $failed]} {
    ::handoff::fail "[llength $failed] figures differ by more than $tolerance ns or have no match"
  }
  if {![dict get $counts setup] || ![dict get $counts late]} {
    ::handoff::fail "nothing was compared"
  }
  ::handoff::finish PASS
}
::handoff::run
