# The kit's extra DRC rules on the final GDS of the top after the supply ECO and revision 2, partitions merged in:
# a run of the drc check alone, with its own --out, since a whole sign-off leaves these rules out
# (signoff/evr_top_rev2.toml, [decks]).
include = "signoff/evr_top.limits.toml"
design = "build/evr_top_rev2/src/design.json"
name = "evr_top_rev2_extra_rules"
patience = 3

[files]
synth = "build/evr_top_rev2/synth.v"
def = "build/evr_top_rev2/final.def"
gds = "build/evr_top_rev2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/evr_top_rev2.sdc"]

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "evr_partition"
lef = "build/evr_partition/evr_partition.lef"
gds = "build/evr_partition/final.gds"
lib = { slow = "build/evr_partition/evr_partition_slow.lib", typical = "build/evr_partition/evr_partition_typ.lib", fast = "build/evr_partition/evr_partition_fast.lib" }
report = "build/signoff/evr_partition/report.json"
