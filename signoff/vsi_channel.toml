include = "signoff/vsi_channel.limits.toml"
design = "designs/vsi_channel.json"

[files]
synth = "build/vsi_channel/results/ihp-sg13g2/vsi_channel/base/1_2_yosys.v"
odb = "build/vsi_channel/results/ihp-sg13g2/vsi_channel/base/6_final.odb"
gds = "build/vsi_channel/results/ihp-sg13g2/vsi_channel/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/vsi_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsi_channel_shift.sdc"]

# MEMORIES

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, released through the partition's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizer so that the tester drives the flops' resets"

# PORT BUDGETS, DERIVED FROM THE TOP'S

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["prof_tdata*", "prof_tvalid", "prof_tlast", "prof_tready"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["eng_*", "cfg_*", "sts_*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
