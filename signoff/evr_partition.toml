include = "signoff/evr_partition.limits.toml"
design = "designs/evr_partition.json"

[files]
synth = "build/evr_partition/synth.v"
def = "build/evr_partition/final.def"
gds = "build/evr_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/evr_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evr_partition.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/evr_partition.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The histogram's memory, in the rest of the RTL that the bench runs
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Edge links: 1.2 ns in the sending partition, 0.8 ns across the channel
[[timing.port]]
name = ["lo_*_out*", "hi_*_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 6.408]
output_ns = [0.0, 6.408]

[[timing.port]]
name = ["lo_*_in*", "hi_*_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Hit ports pass straight through from the top's ports
[[timing.port]]
name = ["hit*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# Every other port gets half the period
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.9215]
output_ns = [0.0, 3.9215]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition holds no reset bypass or clock mux, so scan mode reaches nothing inside it; the port keeps the scan interface the same at both levels"
