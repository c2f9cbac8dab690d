# Ragwort-DIS sign-off settings shared by the release and its ECOs

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/ragwort_dis.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ragwort_dis.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and scan_mode low"

[power]
workload = "test=workload"
mode = "func"

# Port budgets the specification sets beyond the locked ones: the memory test
# bus is registered at the south edge on both sides, so each side gets half
# the core period; scan ports get a quarter of the shift period.
[[timing.port]]
name = "mbist_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "tcp_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "rtx_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "mbist_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "asserted asynchronously, released through two-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers so the tester controls reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle", "u_regs.ack_toggle", "u_regs.core_up", "u_regs.core_up_seen", "u_regs.irq_pending"]
reason = "handshake toggles, link status and the interrupt level, each through rg_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_write", "u_regs.request_address", "u_regs.request_wdata", "u_regs.core_rdata"]
reason = "held in the sending domain while the toggle crosses, and read only after it has"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["host_tkeep", "host_replay_tkeep"]
reason = "keep is implied by the task length and the replay length, which the block already holds"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the slave serves SEQ as it serves NONSEQ"
