include = "signoff/evr_partition.limits.toml"
design = "$design_file"

# The design file of the grade: the 127.5 MHz grade is timed with -D design_file=...
[vars]
design_file = "designs/evr_partition.json"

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
input_ns = [0.0, 6.165]
output_ns = [0.0, 6.165]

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
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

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

[[allow]]
what = "unread_input"
names = ["hit0_data[40]", "hit0_data[41]", "hit0_data[42]", "hit0_data[43]", "hit0_data[44]", "hit0_data[45]", "hit0_data[46]", "hit0_data[47]", "hit0_data[48]", "hit0_data[49]", "hit0_data[50]", "hit0_data[51]", "hit0_data[52]", "hit0_data[53]", "hit0_data[54]", "hit0_data[55]", "hit0_data[56]", "hit0_data[57]", "hit0_data[58]", "hit0_data[59]", "hit0_data[60]", "hit0_data[61]", "hit0_data[62]", "hit0_data[63]", "hit1_data[40]", "hit1_data[41]", "hit1_data[42]", "hit1_data[43]", "hit1_data[44]", "hit1_data[45]", "hit1_data[46]", "hit1_data[47]", "hit1_data[48]", "hit1_data[49]", "hit1_data[50]", "hit1_data[51]", "hit1_data[52]", "hit1_data[53]", "hit1_data[54]", "hit1_data[55]", "hit1_data[56]", "hit1_data[57]", "hit1_data[58]", "hit1_data[59]", "hit1_data[60]", "hit1_data[61]", "hit1_data[62]", "hit1_data[63]"]
reason = "bits 63:40 of a hit word are the amplitude and reserved fields, which the interface leaves unused; the hit buffer keeps bits 39:0 only"

# The 131.6 MHz speed grade: no configuration is signed off at a slower core clock
[[goal]]
figure = "period_core_clk_ns"
max = 7.6

# Virus power at the figure that release 1.6 reached on the repaired RTL's new layout (27.032 mW, against
# release 1.5's 26.852 mW), so that no layout is signed off above it
[[goal]]
figure = "power_mw"
max = 27.04

# Offers taken while the cluster engine fetches a merge source, a run of the top-level testbench
# beyond the twelve that the design file may list, with the rest of the top's RTL
[[extra_bench]]
top = "evr_tb"
files = ["rtl/evr_axi_slave.v", "rtl/evr_barrett_divider.v", "rtl/evr_bist_ctrl.v", "rtl/evr_clock_div2.v", "rtl/evr_clock_mux.v", "rtl/evr_event_buffer.v", "rtl/evr_event_out.v", "rtl/evr_histogram.v", "rtl/evr_histogram_bank.v", "rtl/evr_mapper.v", "rtl/evr_merge_node.v", "rtl/evr_metal_constant.v", "rtl/evr_regs.v", "rtl/evr_reset_sync.v", "rtl/evr_sram_tp512x32.v", "rtl/evr_sync.v", "rtl/evr_tap.v", "rtl/evr_time_order.v", "rtl/evr_top.v", "tb/evr_tb.sv"]
inc = ["tb", "rtl"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+test=offers"]

# A cassette that joins with every other horizon at the joining time J: its first hit at J - 1 is late and
# one at J makes an event, with J's bits 0 in one round and 1 in another, a run of the top-level testbench
# beyond the twelve that the design file may list, with the rest of the top's RTL
[[extra_bench]]
top = "evr_tb"
files = ["rtl/evr_axi_slave.v", "rtl/evr_barrett_divider.v", "rtl/evr_bist_ctrl.v", "rtl/evr_clock_div2.v", "rtl/evr_clock_mux.v", "rtl/evr_event_buffer.v", "rtl/evr_event_out.v", "rtl/evr_histogram.v", "rtl/evr_histogram_bank.v", "rtl/evr_mapper.v", "rtl/evr_merge_node.v", "rtl/evr_metal_constant.v", "rtl/evr_regs.v", "rtl/evr_reset_sync.v", "rtl/evr_sram_tp512x32.v", "rtl/evr_sync.v", "rtl/evr_tap.v", "rtl/evr_time_order.v", "rtl/evr_top.v", "tb/evr_tb.sv"]
inc = ["tb", "rtl"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+test=join_edge"]

# Memory BIST started from the TAP with no traffic, judged at the ports: done with no failure, no sooner
# than the 10,240 cycles of March C- over a two-port memory, hit ports stopped while it runs, with the
# rest of the top's RTL
[[extra_bench]]
top = "evr_bist_ports_tb"
files = ["rtl/evr_axi_slave.v", "rtl/evr_barrett_divider.v", "rtl/evr_bist_ctrl.v", "rtl/evr_clock_div2.v", "rtl/evr_clock_mux.v", "rtl/evr_event_buffer.v", "rtl/evr_event_out.v", "rtl/evr_histogram.v", "rtl/evr_histogram_bank.v", "rtl/evr_mapper.v", "rtl/evr_merge_node.v", "rtl/evr_metal_constant.v", "rtl/evr_regs.v", "rtl/evr_reset_sync.v", "rtl/evr_sram_tp512x32.v", "rtl/evr_sync.v", "rtl/evr_tap.v", "rtl/evr_time_order.v", "rtl/evr_top.v", "tb/bist_ports_tb.sv"]
inc = ["rtl"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
