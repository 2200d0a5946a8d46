include = "signoff/bdm_top.limits.toml"
design  = "designs/bdm_top.json"

[files]
synth = "build/bdm_top/results/1_2_yosys.v"
odb   = "build/bdm_top/results/6_final.odb"
gds   = "build/bdm_top/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
