include = "signoff/bdm_part.limits.toml"
design  = "designs/bdm_part.json"

[files]
synth = "build/bdm_part/results/1_2_yosys.v"
odb   = "build/bdm_part/results/6_final.odb"
gds   = "build/bdm_part/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Top macros, simulated when the partition is tested where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
