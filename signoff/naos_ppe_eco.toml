# Naos-PPE release 1.1 sign-off configuration
include = "signoff/naos_ppe.limits.toml"
name = "naos_ppe_eco"
design = "eco/design.json"
patience = 4

[files]
synth = "build/orfs/results/ihp-sg13g2/naos_ppe/eco/1_2_yosys.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/naos_ppe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/naos_ppe_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
