include = ["signoff/bdm_part.limits.toml", "signoff/bdm_part.power.toml"]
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

[[mode]]
name = "func"
sdc  = ["constraints/bdm_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bdm_part.shift.sdc"]

# Port budgets of the partition, the project's own split of the period
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops replace plain ones at the floorplan and the chains are stitched after global placement"

[[allow]]
what   = "constant_output"
names  = ["so_data[30]", "so_data[31]"]
reason = "Status and LLR words use bits 29:0 of the 32-bit soft-output word, and the top two bits are zero"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "The partition has no reset synchronizer of its own to bypass; the port keeps the partition's test interface equal to the top's"

[[allow]]
what   = "unread_input"
names  = ["bd_len[0]", "bd_len[1]"]
reason = "A burst is a whole number of words: the partition counts its words from bd_len[11:2], and its demodulation length, clamped to 768 and 2,048 chips, depends on bd_len[11:8] alone, so the two chip bits below a word change no output and synthesis may drop their register"

# Upper half of the 16-entry lag tree, lags 8 to 15, which N_LAGS = 6 leaves empty
[[coverage.exclude]]
module = "corr_array"
text   = ["best_value <= (level3_value[1] > level3_value[0]) ? level3_value[1] : level3_value[0];",
          "best_index <= (level3_value[1] > level3_value[0]) ? level3_index[1] : level3_index[0];"]
reason = "With N_LAGS = 6 the upper half of the 16-entry compare tree holds lags 8 to 15, whose energies are constant zero, so level3_value[1] is zero and never exceeds level3_value[0]"

# Default arms of state machines whose codes are all assigned by constants
[[coverage.exclude]]
module = "freq_seed"
text   = ["default: begin"]
reason = "state_t uses seven of the eight codes of its three bits, the register resets to IDLE and is only loaded with those seven, so no input leads to the eighth"

[[coverage.exclude]]
module = "mbist"
text   = ["default: begin"]
reason = "state_q uses six of the eight codes of its three bits, resets to IDLE and is only loaded with those six, so no input leads to codes 6 and 7"
