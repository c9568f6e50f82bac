include = "signoff/rodna_dcd.limits.toml"
design = "design.json"

[vars]
work = "build/flow"

[files]
synth = "$work/results/ihp-sg13g2/rodna_dcd/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/rodna_dcd/base/6_final.odb"
gds = "$work/results/ihp-sg13g2/rodna_dcd/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_fault_256x64.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_fault_256x48.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_fault_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# the six TopMetal2 taps of each rail, three north and three south, at their centres
[power]
mode = "func"
sources.VDD = [["TopMetal2", 434.007, 5.12], ["TopMetal2", 1301.76, 5.12], ["TopMetal2", 2169.513, 5.12],
  ["TopMetal2", 434.007, 1631.62], ["TopMetal2", 1301.76, 1631.62], ["TopMetal2", 2169.513, 1631.62]]
sources.VSS = [["TopMetal2", 434.007, 11.12], ["TopMetal2", 1301.76, 11.12], ["TopMetal2", 2169.513, 11.12],
  ["TopMetal2", 434.007, 1625.62], ["TopMetal2", 1301.76, 1625.62], ["TopMetal2", 2169.513, 1625.62]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after synthesis, so the RTL ties scan_out low and leaves scan_in unread"
