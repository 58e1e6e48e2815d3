include = "signoff/evr_top.limits.toml"
design = "$design_file"
patience = 3

# The design file of the grade: the 127.5 MHz grade is timed with -D design_file=...
[vars]
design_file = "design.json"

[files]
synth = "build/evr_top/synth.v"
def = "build/evr_top_eco/final.def"
gds = "build/evr_top_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/evr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evr_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/evr_top.sdc"]

# The kit's extra rules run on one core and take over an hour on this die (6.975 mm2, partitions flat
# in its GDS). A release leaves them out for a design of over 10,000 cells.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "evr_partition"
lef = "build/evr_partition/evr_partition.lef"
gds = "build/evr_partition/final.gds"
lib = { slow = "build/evr_partition/evr_partition_slow.lib", typical = "build/evr_partition/evr_partition_typ.lib", fast = "build/evr_partition/evr_partition_fast.lib" }

# Scan ports keep half the period outside the scan test
[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY, as the register map specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb"]
reason = "every access is a whole 32-bit word, so the byte offset and the strobes are ignored, and no register has a field above bit 24"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n", "jtag_trst_n"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in the domain that it resets, and reaches the other clock domains only through two-stage synchronizers on their own clocks, so their handshakes change only at their own edges; the AXI divider's synchronizer takes either reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start"]
reason = "the TAP's BIST start is a pulse of one jtag_tck period, which at the specified 20 MHz or slower spans more than six core_clk cycles, so the two-stage synchronizer in the core clock domain always samples it, and an edge detector behind the synchronizer makes one start of it"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.status_done", "u_bist_ctrl.status_failed", "u_bist_ctrl.stop"]
reason = "the BIST controller's done, failed and running levels change once a run, each through its own two-stage synchronizer into the TCK domain, so one capture of MBIST_STATUS can show running and done together; the result is the failed bits in the capture that first shows done, which the controller sets at least three core_clk cycles before done"

# Power virus: the workload run must hold every slot open and update the histogram every cycle
[[goal]]
figure = "bench_all_slots_open_percent"
min = 95

[[goal]]
figure = "bench_histogram_updates_per_kcycle"
min = 950

# Supply ECO on the routed top. Only supply shapes are added, and the signal wires that they
# block are routed again.
[frozen]
start = "build/evr_top/final.def"
keep = ["ports", "pins", "outline", "logic"]
reason = "the ECO adds straps, vias and cuts to the supply grid and reroutes the signal nets beside them; every cell, port and pin stays"

# Static drop of the worse rail within the level's share of the IR budget, 1.0% of 1.2 V at the workload's power
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# The worse rail's peak below the start's 4.470 mV. Sign-off gives the peak of each rail only as an item
# (drop/VDD, drop/VSS), so the peaks of both rails are compared in the run record.
[[goal]]
figure = "ir_drop_lowered_mv"
value = "4.470 - ir_drop_mv"
min = 0.001

# Setup and hold slack in every mode and corner no lower than at the start
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.140923

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min = 0.306578

[[goal]]
figure = "setup_slack_func_typ_1p20V_25C_ns"
min = 1.557607

[[goal]]
figure = "hold_slack_func_typ_1p20V_25C_ns"
min = 0.186814

[[goal]]
figure = "setup_slack_func_fast_1p32V_m40C_ns"
min = 2.174272

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.107510

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 4.318871

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min = 0.306565

[[goal]]
figure = "setup_slack_shift_typ_1p20V_25C_ns"
min = 4.479640

[[goal]]
figure = "hold_slack_shift_typ_1p20V_25C_ns"
min = 0.186814

[[goal]]
figure = "setup_slack_shift_fast_1p32V_m40C_ns"
min = 4.576506

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.107510

[[goal]]
figure = "setup_slack_mbist_slow_1p08V_125C_ns"
min = 0.140923

[[goal]]
figure = "hold_slack_mbist_slow_1p08V_125C_ns"
min = 0.306578

[[goal]]
figure = "setup_slack_mbist_typ_1p20V_25C_ns"
min = 1.557607

[[goal]]
figure = "hold_slack_mbist_typ_1p20V_25C_ns"
min = 0.186814

[[goal]]
figure = "setup_slack_mbist_fast_1p32V_m40C_ns"
min = 2.174272

[[goal]]
figure = "hold_slack_mbist_fast_1p32V_m40C_ns"
min = 0.107510

# Clock insertion delay and skew of the level's own tree, no worse than at the start. This skew counts
# the AXI divider register, the source of axi_clk, which the plan leaves out. The limits of 5.1 ns and
# 0.7 ns through both levels are measured by the project's clock insertion check on the ECO's netlists.
[[goal]]
figure = "clock_latency_ns"
max = 5.1

[[goal]]
figure = "clock_skew_ns"
max = 1.4822

# The 131.6 MHz speed grade: no configuration is signed off at a slower core clock
[[goal]]
figure = "period_core_clk_ns"
max = 7.6

# Edge release beside a held open cluster, and the candidate time of a merged cluster
[[extra_bench]]
top = "evr_gating_tb"
files = ["tb/gating_tb.sv"]
inc = ["rtl"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+case=tests/cases/gating"]

# A cassette that joins while records of others wait in the time order, a run of the top-level
# testbench beyond the twelve that design.json may list
[[extra_bench]]
top = "evr_tb"
files = ["tb/evr_tb.sv"]
inc = ["tb", "rtl"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+test=join_order"]

# Offers taken while the cluster engine fetches a merge source, a run of the top-level testbench
# beyond the twelve that the design file may list
[[extra_bench]]
top = "evr_tb"
files = ["tb/evr_tb.sv"]
inc = ["tb", "rtl"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+test=offers"]

# Reads that a core reset answers, each of which must return a value of its own address
[[extra_bench]]
top = "evr_reset_read_tb"
files = ["tb/reset_read_tb.sv"]
inc = ["tb", "rtl"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"

# A cassette enabled again as its pair sibling's record reaches the time order, after its front-end
# moved on by over 2^31 ticks or restarted lower, another run beyond the twelve of the design file
[[extra_bench]]
top = "evr_tb"
files = ["tb/evr_tb.sv"]
inc = ["tb", "rtl"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+test=rejoin"]

# A cassette that joins with every other horizon at the joining time J: its first hit at J - 1 is late and
# one at J makes an event, with J's bits 0 in one round and 1 in another, another run beyond the twelve
[[extra_bench]]
top = "evr_tb"
files = ["tb/evr_tb.sv"]
inc = ["tb", "rtl"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+test=join_edge"]

# Memory BIST started from the TAP with no traffic, judged at the ports: done with no failure, no sooner
# than the 10,240 cycles of March C- over a two-port memory, hit ports stopped while it runs
[[extra_bench]]
top = "evr_bist_ports_tb"
files = ["tb/bist_ports_tb.sv"]
inc = ["rtl"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"

# Virus power at the figure that release 1.6 reached on the repaired RTL's new layout (143.808 mW, against
# release 1.5's 142.632 mW), so that no layout is signed off above it
[[goal]]
figure = "power_mw"
max = 143.81
