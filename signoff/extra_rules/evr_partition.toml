# The kit's extra DRC rules on the partition's final GDS: a run of the drc check alone, with its own
# --out, since a whole sign-off leaves these rules out (signoff/evr_partition.toml, [decks]).
include = "signoff/evr_partition.limits.toml"
design = "designs/evr_partition.json"
name = "evr_partition_extra_rules"

[files]
synth = "build/evr_partition/synth.v"
def = "build/evr_partition/final.def"
gds = "build/evr_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/evr_partition.sdc"]

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
