# Release 1.3: the engineering change on release 1.2's top after its
# closure ECO, made in the metal layers with spare cells alone (eco/), around
# the changed partition
include = "signoff/bdm_top.limits.toml"
design  = "build/eco/src/designs/bdm_top.json"

# The top is checked flat, four partitions included: its DRC runs about five
# times as long as the partition's, so every time-out is multiplied.
patience = 4

[vars]
part = "build/eco/bdm_part/results"

[files]
synth = "build/eco/bdm_top_synth/results/1_2_yosys.v"
odb   = "build/eco/bdm_top/results/6_final.odb"
gds   = "build/eco/bdm_top/results/6_final.gds"

# Release 1.2's top after its closure ECO, as built by make. The change
# may route only in Metal1 to Metal5 and their vias, beside the partitions
# and under the grid's TopMetal straps. The layers listed are those that
# must not change.
[frozen]
start  = "build/bdm_top_eco/results/6_final.odb"
keep   = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "Metal-only change: spare cells are rewired in Metal1 to Metal5, so the cells, fill, pins, clock tree and both TopMetal layers stay as released"

# Metal-only change: the base layers are those of release 1.2
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The hardened partition, from its own build
[[macro]]
name = "bdm_part"
lef  = "$part/bdm_part.lef"
gds  = "$part/6_final.gds"
lib  = { slow = "$part/bdm_part_slow.lib", typical = "$part/bdm_part_typ.lib", fast = "$part/bdm_part_fast.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/bdm_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bdm_top.shift.sdc"]

# Drivers and loads of every port; the budgets are the locked ones
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# Scan ports in functional mode, the project's own budget
[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers in shift mode, so scan controls the resets directly from the pins"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "ring_rst_n"]
reason = "Asynchronous resets, asserted at once and released through the two-stage synchronizers u_rst_core (clk) and u_ring.u_ring_rst_sync (ring_clk)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_settings_send.req", "u_ring.u_settings_receive.ack", "u_ring.u_status_send.req", "u_ring.u_status_receive.ack"]
reason = "Request and acknowledge of the four-phase settings and status handshakes between ring_clk and clk, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_settings_send.bus", "u_ring.u_status_send.bus"]
reason = "Held buses of the two handshakes, captured only on the synchronized request and unchanged until its acknowledge returns"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops replace plain ones at the floorplan and the chains are stitched after global placement"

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

[[coverage.exclude]]
module = "mbist_top"
text   = ["default: begin"]
reason = "run_state uses eleven of the sixteen codes of its four bits, resets to idle and is only loaded with those eleven, so no input leads to codes 11 to 15"
