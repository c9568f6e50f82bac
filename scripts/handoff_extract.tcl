# usage, from the project's root:
#   HANDOFF_FINAL=results HANDOFF_OUT=build/handoff openroad -exit -no_init -no_splash scripts/handoff_extract.tcl
# Extracts the final database as sign-off does: OpenRCX with the kit's pattern
# rules, process corner 0, and the cut resistances set on the technology
# first. The one extraction is written once for each corner with its
# capacitance scale in the header: spef/rodna_dcd.<corner>.spef.

source [file join [file dirname [info script]] handoff_common.tcl]
set ::handoff::name "handoff extract"

set_thread_count [::handoff::threads]
if {[::handoff::setting PDK_ROOT] eq ""} {
  ::handoff::fail "PDK_ROOT is not set"
}
set rules [::handoff::need [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules] "extraction rules"]
set block [::handoff::read_database]
file mkdir [::handoff::out spef]

set tech [ord::get_db_tech]
dict for {layer ohms} $::handoff::cuts {
  set found [$tech findLayer $layer]
  if {$found eq "NULL" || [$found getType] ne "CUT"} {
    ::handoff::fail "the technology has no cut layer $layer"
  }
  $found setResistance $ohms
  ::handoff::say "cut $layer [$found getResistance] ohms"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set raw [::handoff::out spef rodna_dcd.raw.spef]
write_spef $raw
::handoff::need $raw "extracted SPEF"

# the header holds '*C_UNIT 1 PF'; each corner's copy scales it. A slash in a
# name of the flat layout is part of the name, and the divider then becomes '|'.
set handle [open $raw]
fconfigure $handle -translation binary
set text [read $handle]
close $handle
set body [string first "\n*D_NET" $text]
if {$body < 0} {
  ::handoff::fail "$raw holds no *D_NET: no routed net was extracted"
}
set head [string range $text 0 $body]
if {![regexp -line {^\*C_UNIT 1 PF$} $head]} {
  ::handoff::fail "$raw has no '*C_UNIT 1 PF' line"
}
if {[regexp -line {^\*[0-9]+ \S*[^\\\s]/} $head]} {
  if {![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text]} {
    ::handoff::fail "$raw has names with slashes and no '*DIVIDER /' line"
  }
  ::handoff::say "names hold slashes, so the divider is |"
}
dict for {corner fields} $::handoff::corners {
  set scaled $text
  regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT [dict get $fields scale] PF" scaled
  set spef [::handoff::out spef rodna_dcd.$corner.spef]
  set handle [open $spef w]
  fconfigure $handle -translation binary
  puts -nonewline $handle $scaled
  close $handle
  ::handoff::say "wrote $spef with *C_UNIT [dict get $fields scale] PF"
}
file delete $raw
::handoff::finish PASS
