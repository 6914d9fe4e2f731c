include = "signoff/sesheke_laf.limits.toml"
design = "designs/sesheke_laf.json"

[files]
synth = "build/sesheke_laf/synth.v"
odb = "build/sesheke_laf/final.odb"
gds = "build/sesheke_laf/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "link_partition"
lef = "build/link_partition/views/link_partition.lef"
gds = "build/link_partition/final.gds"
lib = { slow = "build/link_partition/views/link_partition_slow.lib", typical = "build/link_partition/views/link_partition_typ.lib", fast = "build/link_partition/views/link_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sesheke_laf.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sesheke_laf.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_in", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.7]

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, so that scan controls every reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.*"]
modes = ["func"]
reason = "asserted at once and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hclk_reset.*"]
modes = ["func"]
reason = "asserted at once and released through reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_part*.core_rst_n"]
modes = ["func"]
reason = "each partition releases the pin through its own reset_sync, which the partition's sign-off holds to the reset scheme"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_ahb.u_core_sync.stage1"]
modes = ["func"]
stages = 2
reason = "the hclk side's core-in-reset flag, taken from the pin by the two-flop sync_cell u_core_sync for assertion and release alike"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_regs.u_bus_sync.stage1"]
modes = ["func"]
stages = 2
reason = "the core side's bus reset flag, taken from the pin by the two-flop sync_cell u_bus_sync for assertion and release alike"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_toggle"]
stages = 3
reason = "request toggle, through the two-flop sync_cell u_req_sync and then req_seen, which keeps a toggle from a bus reset behind the bus reset flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_toggle"]
stages = 3
reason = "acknowledge toggle, through the two-flop sync_cell u_ack_sync and then ack_seen, which keeps a toggle from a core reset behind the core-in-reset flag"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr", "u_ahb.req_write", "u_ahb.req_wdata"]
reason = "loaded no later than the hclk edge that flips req_toggle and held until the acknowledge is taken. The core side captures them on take, once req_seen differs from ack_toggle, and drops the command if the bus reset flag rises before it is acted on"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "loaded at the core edge that flips ack_toggle and held until the next request. The hclk side captures them in WAIT once ack_seen equals req_toggle, and ends the transfer with ERROR if the core-in-reset flag rises in the three cycles after"

[[crossing]]
scheme = "static"
from = ["u_part*.reg_rdata[16]", "u_part*.reg_rdata[17]", "u_part*.reg_rdata[18]", "u_part*.reg_rdata[19]", "u_part*.reg_rdata[20]", "u_part*.reg_rdata[21]", "u_part*.reg_rdata[22]", "u_part*.reg_rdata[23]", "u_part*.reg_rdata[24]", "u_part*.reg_rdata[25]", "u_part*.reg_rdata[26]", "u_part*.reg_rdata[27]", "u_part*.reg_rdata[28]", "u_part*.reg_rdata[29]", "u_part*.reg_rdata[30]", "u_part*.reg_rdata[31]"]
to = ["u_regs.ack_rdata"]
reason = "tied low inside the partition, whose registers are at most 16 bits wide, so its timing views give these bits no clock"

[[allow]]
what = "unread_input"
names = ["haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]"]
reason = "the register map decodes only haddr[11:0], and hsel selects the block"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a transfer starts on htrans[1], since IDLE and BUSY get the same zero-wait OKAY and SEQ is taken like NONSEQ"

# resets at their minimum length in each cycle of a transfer between the clocks,
# the reset bypass in test mode, and transfers taken in the second cycle of an ERROR
[[extra_bench]]
top = "top_checks_tb"
files = ["tests/top_checks_tb.sv"]
plusargs = ["+test=ahb_reset_sweep", "+test=scan_reset", "+test=ahb_error_pipeline"]
