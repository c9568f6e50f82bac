# usage: yosys -c scripts/unit_cells.tcl
# Cell count of each unit, mapped to the slow corner's cells without the flow's
# buffering, for the per-unit table of the specification.
yosys -import

set root [file normalize [file join [file dirname [info script]] ..]]
set handle [open [file join $root design.json]]
set text [read $handle]
close $handle
regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list
set files {}
foreach file [regexp -all -inline {rtl/[\w.]+\.sv} $list] {
  lappend files [file join $root $file]
}

set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach size {256x64 256x48 256x32} {
  read_liberty -lib $sram_lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_liberty -lib $liberty

read_slang --keep-hierarchy --top rodna_dcd {*}$files
hierarchy -top rodna_dcd
synth -top rodna_dcd
dfflibmap -liberty $liberty
abc -liberty $liberty
opt_clean
tee -o [file join $root build unit_cells.txt] stat -liberty $liberty
