# clock-domain crossings, and the structures that the netlist is allowed to have

# structures
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan stitch puts an sg13g2_dllrq_1 lockup latch, open while the core clock is low, wherever a chain passes from the core tree to the fabric tree"

[[allow]]
what = "constant_output"
names = ["mr_req_len[1]", "mr_req_len[2]", "mr_req_len[3]"]
reason = "the window fetch asks for one or two words a request, so the length is {3'd0, two_words} although the read channel allows up to 16 words"

[[allow]]
what = "constant_output"
names = ["mw_strb"]
reason = "the writer always writes whole 64-bit words, so every byte strobe is tied high as the interface specifies"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "only word transfers are served and AHB aligns a word address, so the register decode uses haddr bits 11 to 2"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY, and the zero-wait-state slave treats NONSEQ and SEQ alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[1]", "ahb_hwdata[2]"]
reason = "CONTROL stores bit 0 and BUFFER_BASEn bits 31 to 3, so no register keeps write data bits 2 and 1"

# test modes
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_core_n"]
reason = "in CHAIN u_core_reset_sync passes rst_core_n straight to the core reset, which the tester drives like a scan input and changes only between test_clk pulses"

# scan ports
[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["*"]
to = ["scan_out"]
reason = "scan_out only carries the tail flop of a chain, which the tester reads in the scan modes where test_clk drives both trees, and the func and mbist constraints refer the port to clk_core for its budget alone"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1"]
reason = "the asynchronous core reset enters the two-stage u_core_reset_sync, whose output the core uses as a synchronous reset"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.state", "u_tap.instruction", "u_tap.chain_select", "u_tap.bist_start", "u_tap.status_freeze", "u_tap.u_status_frozen_sync.stage1", "u_tap.u_status_frozen_sync.q", "u_tap.status_word", "u_tap.status_tck", "u_tap.tdo"]
reason = "trst_n clears the TAP asynchronously as IEEE 1149.1 defines it. With tms high while trst_n rises, as the standard asks, the controller stays in Test-Logic-Reset and every flop that trst_n clears loads its reset value again at the next tck edge"

# fabric and core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.core_in_reset", "u_ahb_regs.fab_in_reset"]
reason = "each domain registers its own reset as an in-reset flag, and the other domain takes it through a two-stage rodna_sync that resets to one"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_req", "u_ahb_regs.cfg_ack"]
reason = "toggle request and acknowledge of the configuration handshake, each a single level through a two-stage rodna_sync. The request takes one more core stage so that the fabric in-reset flag arrives first"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.status_req", "u_ahb_regs.status_ack"]
reason = "toggle request and acknowledge of the status handshake, each a single level through a two-stage rodna_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.refresh_needed"]
reason = "the core's refresh flag is a single level that the fabric takes through u_refresh_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.hold_enable", "u_ahb_regs.hold_base", "u_ahb_regs.hold_mask"]
reason = "the fabric loads the hold registers when it toggles cfg_req and keeps them until the acknowledge returns, and the core loads them only on cfg_event from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.snap_mb_count", "u_ahb_regs.snap_error_count", "u_ahb_regs.snap_buffer_busy", "u_ahb_regs.snap_busy", "u_ahb_regs.snap_bist"]
reason = "the core loads the status snapshot when it toggles status_req and keeps it until the acknowledge returns, and the fabric loads it only on status_event from the synchronized request"

# test access port and core
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start"]
reason = "the BIST_START level from the TAP passes u_mbist.u_start_sync, and the controller starts on its synchronized rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.status_freeze", "u_mbist.tap_frozen"]
reason = "freeze and frozen of the four-phase BIST status handshake, each a single level through two stages: u_mbist.u_tap_freeze_sync, and u_tap.u_status_frozen_sync, a two-stage rodna_sync_clr that trst_n clears with the freeze so that a frozen pulse from a freeze cut short by trst_n is not taken as the next answer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.tap_snap"]
reason = "the core copies its BIST status into tap_snap only in cycles that do not see the TAP's freeze, and raises tap_frozen the cycle after the copy stops; the TAP loads status_word only while its synchronized frozen is high and drops freeze in that cycle, so all 16 bits come from one core cycle. A core reset changes only the status that the copy follows"
