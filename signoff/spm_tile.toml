include = "signoff/spm_tile.limits.toml"
design = "designs/spm_tile.json"
name = "spm_tile-$variant"

[vars]
variant = "func"
workload = "test=workload,seed=1"
power_mode = "func"

[files]
synth = "build/spm_tile/synth/spm_tile.v"
odb = "build/spm_tile/final/spm_tile.odb"
gds = "build/spm_tile/final/spm_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/spm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spm_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/spm_tile_capture.sdc"]

# Port budgets of the tile, from the top's broadcast, pass-through and result budgets
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["clk"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["seg_in*", "win_cfg*", "rst_n", "scan_en", "scan_in*"]
input_ns = [0.030, 0.500]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["seg_out*"]
output_ns = [0.0, 0.321]
load_ff = 2

[[timing.port]]
name = ["match*", "scan_out*"]
output_ns = [0.0, 0.761]
load_ff = 6

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL declares the scan ports and ties scan_out low"

# Tied result bits
[[allow]]
what = "constant_output"
names = ["match[1]", "match[13]", "match[25]", "match[37]", "match[49]", "match[61]"]
reason = "the window index has two bits for N_WINDOWS up to 3, and bit 1 stays 0 at N_WINDOWS = 2"

# The shift variant, whose bench runs the 5 ns scan clock:
# signoff run signoff/spm_tile.toml -D variant=shift -D "workload=test=shift,seed=4 +period_ns=5" -D power_mode=shift
# Power is averaged over the window of the workload's defining activity, which
# the bench prints: full traffic in the functional workload, the shift loop in
# the shift workload
[power]
mode = "$power_mode"
workload = "$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
