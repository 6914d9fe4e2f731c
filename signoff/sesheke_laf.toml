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
