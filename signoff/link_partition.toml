include = "signoff/link_partition.limits.toml"
design = "designs/link_partition.json"

[files]
synth = "build/link_partition/synth.v"
odb = "build/link_partition/final.odb"
gds = "build/link_partition/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/link_partition.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/link_partition.sdc"]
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
name = ["sample_in"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["xing_phase", "xing_rephase"]
modes = ["func"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = ["frame_bits", "frame_status"]
modes = ["func"]
output_ns = [0.0, 1.5]

[[timing.port]]
name = ["reg_rdata", "reg_ack"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_in", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.5]

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchroniser, so that scan controls every reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted at once and released through reset_sync"

[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "every partition register is at most 16 bits wide, and reserved bits read 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every partition register is at most 16 bits wide, and writes to reserved bits are ignored"

# The map samples the frame outputs at one phase, so a load in other cycles shows only
# at the partition's pins. The cases compare them with the model in every cycle.
[[extra_bench]]
top = "link_partition_tb"
files = ["tb/link_partition_tb.sv"]
plusargs = ["+test=model_case +case=partition", "+test=model_case +case=partition_lock",
            "+test=model_case +case=partition_even +threshold=1", "+test=model_case +case=partition_odd",
            "+test=model_case +case=partition_cut"]

# error counting, masking and clear at threshold 5, and the reset bypass in test mode
[[extra_bench]]
top = "partition_checks_tb"
files = ["tests/partition_checks_tb.sv"]
plusargs = ["+test=errors", "+test=scan_reset"]
