include = "signoff/vsi_top.limits.toml"
design = "designs/vsi_top.json"
patience = 3

[vars]
variant = "eco"
views = "build/vsi_channel/views/eco"

[files]
synth = "build/vsi_top/results/ihp-sg13g2/vsi_top/base/1_2_yosys.v"
odb = "build/vsi_top/results/ihp-sg13g2/vsi_top/$variant/6_final.odb"
gds = "build/vsi_top/results/ihp-sg13g2/vsi_top/$variant/6_final.gds"

# DECKS

# Over 10,000 cells the release leaves the kit's extra rules out.
[decks]
extra_rules = false

# CORNERS
# The standard cells are timed with the installed kit's own Liberty, as in the flow.

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/vsi_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsi_top_shift.sdc"]

# MEMORIES AND PARTITIONS
# The kit's SRAM views give the data outputs' capacitance limit as a number.

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "vsi_channel"
lef = "$views/vsi_channel.lef"
gds = "build/vsi_channel/results/ihp-sg13g2/vsi_channel/$variant/6_final.gds"
lib = { slow = "$views/vsi_channel_slow.lib", typical = "$views/vsi_channel_typ.lib", fast = "$views/vsi_channel_fast.lib" }

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the APB slave starts each access in its setup phase and holds pready low until the core answers, so the access phase carries nothing it needs"

# CROSSINGS

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_chan0", "u_chan1", "u_chan2", "u_chan3"]
modes = ["func"]
reason = "each partition releases rst_n through its own two-flop synchronizer, which the partition's own run checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers so that the tester drives the flops' resets"

# APB BRIDGE

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_bridge.acknowledge"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_bridge.core_active"]
reason = "the core reset's state, taken into the pclk domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_wdata", "u_apb.request_addr"]
to = ["u_bridge.access_write", "u_bridge.access_wdata", "u_bridge.access_addr"]
reason = "held by the APB side from request until acknowledge, and taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_error", "u_bridge.response_rdata"]
to = ["u_apb.prdata", "u_apb.pslverr"]
reason = "held by the core side while acknowledge is high, and taken when the synchronized acknowledge rises"

# PORT BUDGETS IN SHIFT MODE AND OF THE SCAN PORTS

[[timing.port]]
name = ["prof*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# OUTLINE
# Die of the outline derived from the three-lane partition, under the specification's ceiling
[[goal]]
figure = "outline_die_area_um2"
value = "die_area_um2"
max = 12316100.0
