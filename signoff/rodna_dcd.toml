include = ["signoff/rodna_dcd.limits.toml", "signoff/rodna_dcd.crossings.toml"]
design = "design.json"
# at about 76,000 cells the logic proofs and the decks take longer than a small block
patience = 3

[vars]
work = "build/flow"
final = "6_final"

[files]
synth = "$work/results/ihp-sg13g2/rodna_dcd/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/rodna_dcd/base/$final.odb"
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
sources.VDD = [["TopMetal2", 434.09, 5.12], ["TopMetal2", 1302.0, 5.12], ["TopMetal2", 2169.91, 5.12],
  ["TopMetal2", 434.09, 1631.62], ["TopMetal2", 1302.0, 1631.62], ["TopMetal2", 2169.91, 1631.62]]
sources.VSS = [["TopMetal2", 434.09, 11.12], ["TopMetal2", 1302.0, 11.12], ["TopMetal2", 2169.91, 11.12],
  ["TopMetal2", 434.09, 1625.62], ["TopMetal2", 1302.0, 1625.62], ["TopMetal2", 2169.91, 1625.62]]

# The kit's main deck runs whole. Its extra rules (latch-up and the maximal deck),
# which a release leaves out above 10,000 cells, had not ended after 2 h 20 min
# on this 4.26 mm2 die (run pass-6); sign-off prints that they were left out.
[decks]
extra_rules = false

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after synthesis, so the RTL ties scan_out low and leaves scan_in unread"

[[coverage.exclude]]
module = "rodna_intake"
text = ["end else if (pictures != 3'd4) begin"]
reason = "ed_ready counts the contexts in use together with every picture header already in the input buffer, so a valid header never reaches the head of the buffer while four pictures are in the block and the else arm cannot be taken"

[[coverage.exclude]]
module = "rodna_output_writer"
text = ["default: state <= IDLE;"]
reason = "the writer state has nine codes in four bits; the other seven are never entered from reset"

[[coverage.exclude]]
module = "rodna_pred_array"
text = ["if (!freeze) begin"]
reason = "freeze needs a block's output rows still in the staging rows when the next block's column wave is chosen; the schedule ends each column pass three waves before the next one starts, and out_ready only falls for a tag whose earlier macroblock is still staged, which the sequencer's limit of eight macroblocks in flight rules out"
