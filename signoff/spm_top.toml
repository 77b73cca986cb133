include = "signoff/spm_top.limits.toml"
design = "design.json"
name = "spm_top-$variant"

[vars]
variant = "func"
workload = "test=workload,seed=1"
power_mode = "func"
tile_views = "build/spm_tile/views"
tile_gds = "build/spm_tile/final/spm_tile.gds"
# The tile's own sign-off run, whose verdict levels reads and whose power each tile
# adds: the functional one here, the shift one in the shift variant
tile_report = "build/so_tile_full/report.json"

[files]
synth = "build/spm_top/synth/spm_top.v"
odb = "build/spm_top/final/spm_top.odb"
gds = "build/spm_top/final/spm_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/spm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spm_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/spm_top_capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after global placement; the RTL declares the scan ports and ties its own scan_out bits low"

# Uncertainty of the clocks that the specification gives only a period
[[timing.clock]]
name = ["ahb_hclk"]
modes = ["func"]
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift", "capture"]
uncertainty_ns = [0.008, 0.030]

# Scan ports in functional mode carry the segment budgets. The test controller holds
# scan_in still in func, so it changes no earlier than the segments' latest arrival.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.420, 0.420]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.375]

# In the test modes the tester drives every input 2.5 ns after the edge of its phase,
# give or take 1.25 ns, and samples every output half a period out
[[timing.port]]
name = ["seg_*", "ahb_*", "core_rst_n", "scan_in*"]
modes = ["shift", "capture"]
input_ns = [1.25, 3.75]

[[timing.port]]
name = ["cand_*", "ahb_*", "scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Crossings between the core and fabric domains, as the AHB bridge makes them
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_reg", "request_reg"]
reason = "the bridge's four-phase request and the core's acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.stage1_reg", "u_fabric_reset_sync.u_sync.stage1_reg"]
modes = ["func"]
reason = "the core reset is asynchronous at the port and enters each domain through its own synchronizer; the test modes bypass them from the port"

[[crossing]]
scheme = "qualified"
from = ["request_data[*]_reg", "request_index[*]_reg", "request_write_reg"]
reason = "address, direction and write data are held while the request is up, and the core takes them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["read_data[*]_reg"]
to = ["ahb_hrdata[*]_reg"]
reason = "read data is held while the acknowledge is up, and the fabric side takes it only after its synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "scan inputs pass straight to the tiles' chains; in func scan_en is 0 and no flop takes its scan input"

# Inputs that the interface specification leaves unread
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken when ahb_htrans[1] is high; NONSEQ and SEQ are served alike, and IDLE and BUSY both have bit 1 low"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[31]"]
reason = "a write stores the parity of hwdata[30:0] in bit 31, so the written bit 31 is ignored"

[[macro]]
name = "spm_tile"
lef = "$tile_views/spm_tile.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/spm_tile_ss.lib", typical = "$tile_views/spm_tile_tt.lib", fast = "$tile_views/spm_tile_ff.lib" }
report = "$tile_report"

# The shift variant: signoff run signoff/spm_top.toml -D variant=shift -D workload=test=shift,seed=2 -D power_mode=shift
#   -D tile_report=build/so_tile_shift/report.json
# Power is averaged over the window of the workload's defining activity, which
# the bench prints: full traffic in the functional workload, the shift loop in
# the shift workload
# Sources are the feed points on the M9 straps under each 20 um bump of the 50 um checkerboard.
# The lists are generated: flow/spm_top_pdn.tcl writes them to build/spm_top/bump_sources.toml
# and scripts/update_sources.py copies them here.
[power]
mode = "$power_mode"
workload = "$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [
  ["M9", 28.540, 15.900], ["M9", 28.540, 17.900], ["M9", 28.540, 19.900], ["M9", 28.540, 21.900],
  ["M9", 28.540, 23.900], ["M9", 28.540, 25.900], ["M9", 28.540, 27.900], ["M9", 28.540, 29.900],
  ["M9", 28.540, 31.900], ["M9", 28.540, 33.900], ["M9", 22.540, 15.900], ["M9", 22.540, 17.900],
  ["M9", 22.540, 19.900], ["M9", 22.540, 21.900], ["M9", 22.540, 23.900], ["M9", 22.540, 25.900],
  ["M9", 22.540, 27.900], ["M9", 22.540, 29.900], ["M9", 22.540, 31.900], ["M9", 22.540, 33.900],
  ["M9", 16.540, 15.900], ["M9", 16.540, 17.900], ["M9", 16.540, 19.900], ["M9", 16.540, 21.900],
  ["M9", 16.540, 23.900], ["M9", 16.540, 25.900], ["M9", 16.540, 27.900], ["M9", 16.540, 29.900],
  ["M9", 16.540, 31.900], ["M9", 16.540, 33.900], ["M9", 28.540, 115.900], ["M9", 28.540, 117.900],
  ["M9", 28.540, 119.900], ["M9", 28.540, 121.900], ["M9", 28.540, 123.900], ["M9", 28.540, 125.900],
  ["M9", 28.540, 127.900], ["M9", 28.540, 129.900], ["M9", 28.540, 131.900], ["M9", 28.540, 133.900],
  ["M9", 22.540, 115.900], ["M9", 22.540, 117.900], ["M9", 22.540, 119.900], ["M9", 22.540, 121.900],
  ["M9", 22.540, 123.900], ["M9", 22.540, 125.900], ["M9", 22.540, 127.900], ["M9", 22.540, 129.900],
  ["M9", 22.540, 131.900], ["M9", 22.540, 133.900], ["M9", 16.540, 115.900], ["M9", 16.540, 117.900],
  ["M9", 16.540, 119.900], ["M9", 16.540, 121.900], ["M9", 16.540, 123.900], ["M9", 16.540, 125.900],
  ["M9", 16.540, 127.900], ["M9", 16.540, 129.900], ["M9", 16.540, 131.900], ["M9", 16.540, 133.900],
  ["M9", 76.540, 65.900], ["M9", 76.540, 67.900], ["M9", 76.540, 69.900], ["M9", 76.540, 71.900],
  ["M9", 76.540, 73.900], ["M9", 76.540, 75.900], ["M9", 76.540, 77.900], ["M9", 76.540, 79.900],
  ["M9", 76.540, 81.900], ["M9", 76.540, 83.900], ["M9", 70.540, 65.900], ["M9", 70.540, 67.900],
  ["M9", 70.540, 69.900], ["M9", 70.540, 71.900], ["M9", 70.540, 73.900], ["M9", 70.540, 75.900],
  ["M9", 70.540, 77.900], ["M9", 70.540, 79.900], ["M9", 70.540, 81.900], ["M9", 70.540, 83.900],
  ["M9", 64.540, 65.900], ["M9", 64.540, 67.900], ["M9", 64.540, 69.900], ["M9", 64.540, 71.900],
  ["M9", 64.540, 73.900], ["M9", 64.540, 75.900], ["M9", 64.540, 77.900], ["M9", 64.540, 79.900],
  ["M9", 64.540, 81.900], ["M9", 64.540, 83.900], ["M9", 76.540, 165.900], ["M9", 76.540, 167.900],
  ["M9", 76.540, 169.900], ["M9", 76.540, 171.900], ["M9", 76.540, 173.900], ["M9", 76.540, 175.900],
  ["M9", 76.540, 177.900], ["M9", 76.540, 179.900], ["M9", 76.540, 181.900], ["M9", 76.540, 183.900],
  ["M9", 70.540, 165.900], ["M9", 70.540, 167.900], ["M9", 70.540, 169.900], ["M9", 70.540, 171.900],
  ["M9", 70.540, 173.900], ["M9", 70.540, 175.900], ["M9", 70.540, 177.900], ["M9", 70.540, 179.900],
  ["M9", 70.540, 181.900], ["M9", 70.540, 183.900], ["M9", 64.540, 165.900], ["M9", 64.540, 167.900],
  ["M9", 64.540, 169.900], ["M9", 64.540, 171.900], ["M9", 64.540, 173.900], ["M9", 64.540, 175.900],
  ["M9", 64.540, 177.900], ["M9", 64.540, 179.900], ["M9", 64.540, 181.900], ["M9", 64.540, 183.900],
  ["M9", 124.540, 15.900], ["M9", 124.540, 17.900], ["M9", 124.540, 19.900], ["M9", 124.540, 21.900],
  ["M9", 124.540, 23.900], ["M9", 124.540, 25.900], ["M9", 124.540, 27.900], ["M9", 124.540, 29.900],
  ["M9", 124.540, 31.900], ["M9", 124.540, 33.900], ["M9", 118.540, 15.900], ["M9", 118.540, 17.900],
  ["M9", 118.540, 19.900], ["M9", 118.540, 21.900], ["M9", 118.540, 23.900], ["M9", 118.540, 25.900],
  ["M9", 118.540, 27.900], ["M9", 118.540, 29.900], ["M9", 118.540, 31.900], ["M9", 118.540, 33.900],
  ["M9", 112.540, 15.900], ["M9", 112.540, 17.900], ["M9", 112.540, 19.900], ["M9", 112.540, 21.900],
  ["M9", 112.540, 23.900], ["M9", 112.540, 25.900], ["M9", 112.540, 27.900], ["M9", 112.540, 29.900],
  ["M9", 112.540, 31.900], ["M9", 112.540, 33.900], ["M9", 124.540, 115.900], ["M9", 124.540, 117.900],
  ["M9", 124.540, 119.900], ["M9", 124.540, 121.900], ["M9", 124.540, 123.900], ["M9", 124.540, 125.900],
  ["M9", 124.540, 127.900], ["M9", 124.540, 129.900], ["M9", 124.540, 131.900], ["M9", 124.540, 133.900],
  ["M9", 118.540, 115.900], ["M9", 118.540, 117.900], ["M9", 118.540, 119.900], ["M9", 118.540, 121.900],
  ["M9", 118.540, 123.900], ["M9", 118.540, 125.900], ["M9", 118.540, 127.900], ["M9", 118.540, 129.900],
  ["M9", 118.540, 131.900], ["M9", 118.540, 133.900], ["M9", 112.540, 115.900], ["M9", 112.540, 117.900],
  ["M9", 112.540, 119.900], ["M9", 112.540, 121.900], ["M9", 112.540, 123.900], ["M9", 112.540, 125.900],
  ["M9", 112.540, 127.900], ["M9", 112.540, 129.900], ["M9", 112.540, 131.900], ["M9", 112.540, 133.900],
  ["M9", 178.540, 65.900], ["M9", 178.540, 67.900], ["M9", 178.540, 69.900], ["M9", 178.540, 71.900],
  ["M9", 178.540, 73.900], ["M9", 178.540, 75.900], ["M9", 178.540, 77.900], ["M9", 178.540, 79.900],
  ["M9", 178.540, 81.900], ["M9", 178.540, 83.900], ["M9", 172.540, 65.900], ["M9", 172.540, 67.900],
  ["M9", 172.540, 69.900], ["M9", 172.540, 71.900], ["M9", 172.540, 73.900], ["M9", 172.540, 75.900],
  ["M9", 172.540, 77.900], ["M9", 172.540, 79.900], ["M9", 172.540, 81.900], ["M9", 172.540, 83.900],
  ["M9", 166.540, 65.900], ["M9", 166.540, 67.900], ["M9", 166.540, 69.900], ["M9", 166.540, 71.900],
  ["M9", 166.540, 73.900], ["M9", 166.540, 75.900], ["M9", 166.540, 77.900], ["M9", 166.540, 79.900],
  ["M9", 166.540, 81.900], ["M9", 166.540, 83.900], ["M9", 178.540, 165.900], ["M9", 178.540, 167.900],
  ["M9", 178.540, 169.900], ["M9", 178.540, 171.900], ["M9", 178.540, 173.900], ["M9", 178.540, 175.900],
  ["M9", 178.540, 177.900], ["M9", 178.540, 179.900], ["M9", 178.540, 181.900], ["M9", 178.540, 183.900],
  ["M9", 172.540, 165.900], ["M9", 172.540, 167.900], ["M9", 172.540, 169.900], ["M9", 172.540, 171.900],
  ["M9", 172.540, 173.900], ["M9", 172.540, 175.900], ["M9", 172.540, 177.900], ["M9", 172.540, 179.900],
  ["M9", 172.540, 181.900], ["M9", 172.540, 183.900], ["M9", 166.540, 165.900], ["M9", 166.540, 167.900],
  ["M9", 166.540, 169.900], ["M9", 166.540, 171.900], ["M9", 166.540, 173.900], ["M9", 166.540, 175.900],
  ["M9", 166.540, 177.900], ["M9", 166.540, 179.900], ["M9", 166.540, 181.900], ["M9", 166.540, 183.900],
  ["M9", 226.540, 15.900], ["M9", 226.540, 17.900], ["M9", 226.540, 19.900], ["M9", 226.540, 21.900],
  ["M9", 226.540, 23.900], ["M9", 226.540, 25.900], ["M9", 226.540, 27.900], ["M9", 226.540, 29.900],
  ["M9", 226.540, 31.900], ["M9", 226.540, 33.900], ["M9", 220.540, 15.900], ["M9", 220.540, 17.900],
  ["M9", 220.540, 19.900], ["M9", 220.540, 21.900], ["M9", 220.540, 23.900], ["M9", 220.540, 25.900],
  ["M9", 220.540, 27.900], ["M9", 220.540, 29.900], ["M9", 220.540, 31.900], ["M9", 220.540, 33.900],
  ["M9", 214.540, 15.900], ["M9", 214.540, 17.900], ["M9", 214.540, 19.900], ["M9", 214.540, 21.900],
  ["M9", 214.540, 23.900], ["M9", 214.540, 25.900], ["M9", 214.540, 27.900], ["M9", 214.540, 29.900],
  ["M9", 214.540, 31.900], ["M9", 214.540, 33.900], ["M9", 226.540, 115.900], ["M9", 226.540, 117.900],
  ["M9", 226.540, 119.900], ["M9", 226.540, 121.900], ["M9", 226.540, 123.900], ["M9", 226.540, 125.900],
  ["M9", 226.540, 127.900], ["M9", 226.540, 129.900], ["M9", 226.540, 131.900], ["M9", 226.540, 133.900],
  ["M9", 220.540, 115.900], ["M9", 220.540, 117.900], ["M9", 220.540, 119.900], ["M9", 220.540, 121.900],
  ["M9", 220.540, 123.900], ["M9", 220.540, 125.900], ["M9", 220.540, 127.900], ["M9", 220.540, 129.900],
  ["M9", 220.540, 131.900], ["M9", 220.540, 133.900], ["M9", 214.540, 115.900], ["M9", 214.540, 117.900],
  ["M9", 214.540, 119.900], ["M9", 214.540, 121.900], ["M9", 214.540, 123.900], ["M9", 214.540, 125.900],
  ["M9", 214.540, 127.900], ["M9", 214.540, 129.900], ["M9", 214.540, 131.900], ["M9", 214.540, 133.900],
  ["M9", 274.540, 65.900], ["M9", 274.540, 67.900], ["M9", 274.540, 69.900], ["M9", 274.540, 71.900],
  ["M9", 274.540, 73.900], ["M9", 274.540, 75.900], ["M9", 274.540, 77.900], ["M9", 274.540, 79.900],
  ["M9", 274.540, 81.900], ["M9", 274.540, 83.900], ["M9", 268.540, 65.900], ["M9", 268.540, 67.900],
  ["M9", 268.540, 69.900], ["M9", 268.540, 71.900], ["M9", 268.540, 73.900], ["M9", 268.540, 75.900],
  ["M9", 268.540, 77.900], ["M9", 268.540, 79.900], ["M9", 268.540, 81.900], ["M9", 268.540, 83.900],
  ["M9", 262.540, 65.900], ["M9", 262.540, 67.900], ["M9", 262.540, 69.900], ["M9", 262.540, 71.900],
  ["M9", 262.540, 73.900], ["M9", 262.540, 75.900], ["M9", 262.540, 77.900], ["M9", 262.540, 79.900],
  ["M9", 262.540, 81.900], ["M9", 262.540, 83.900], ["M9", 274.540, 165.900], ["M9", 274.540, 167.900],
  ["M9", 274.540, 169.900], ["M9", 274.540, 171.900], ["M9", 274.540, 173.900], ["M9", 274.540, 175.900],
  ["M9", 274.540, 177.900], ["M9", 274.540, 179.900], ["M9", 274.540, 181.900], ["M9", 274.540, 183.900],
  ["M9", 268.540, 165.900], ["M9", 268.540, 167.900], ["M9", 268.540, 169.900], ["M9", 268.540, 171.900],
  ["M9", 268.540, 173.900], ["M9", 268.540, 175.900], ["M9", 268.540, 177.900], ["M9", 268.540, 179.900],
  ["M9", 268.540, 181.900], ["M9", 268.540, 183.900], ["M9", 262.540, 165.900], ["M9", 262.540, 167.900],
  ["M9", 262.540, 169.900], ["M9", 262.540, 171.900], ["M9", 262.540, 173.900], ["M9", 262.540, 175.900],
  ["M9", 262.540, 177.900], ["M9", 262.540, 179.900], ["M9", 262.540, 181.900], ["M9", 262.540, 183.900],
  ["M9", 328.540, 15.900], ["M9", 328.540, 17.900], ["M9", 328.540, 19.900], ["M9", 328.540, 21.900],
  ["M9", 328.540, 23.900], ["M9", 328.540, 25.900], ["M9", 328.540, 27.900], ["M9", 328.540, 29.900],
  ["M9", 328.540, 31.900], ["M9", 328.540, 33.900], ["M9", 322.540, 15.900], ["M9", 322.540, 17.900],
  ["M9", 322.540, 19.900], ["M9", 322.540, 21.900], ["M9", 322.540, 23.900], ["M9", 322.540, 25.900],
  ["M9", 322.540, 27.900], ["M9", 322.540, 29.900], ["M9", 322.540, 31.900], ["M9", 322.540, 33.900],
  ["M9", 316.540, 15.900], ["M9", 316.540, 17.900], ["M9", 316.540, 19.900], ["M9", 316.540, 21.900],
  ["M9", 316.540, 23.900], ["M9", 316.540, 25.900], ["M9", 316.540, 27.900], ["M9", 316.540, 29.900],
  ["M9", 316.540, 31.900], ["M9", 316.540, 33.900], ["M9", 328.540, 115.900], ["M9", 328.540, 117.900],
  ["M9", 328.540, 119.900], ["M9", 328.540, 121.900], ["M9", 328.540, 123.900], ["M9", 328.540, 125.900],
  ["M9", 328.540, 127.900], ["M9", 328.540, 129.900], ["M9", 328.540, 131.900], ["M9", 328.540, 133.900],
  ["M9", 322.540, 115.900], ["M9", 322.540, 117.900], ["M9", 322.540, 119.900], ["M9", 322.540, 121.900],
  ["M9", 322.540, 123.900], ["M9", 322.540, 125.900], ["M9", 322.540, 127.900], ["M9", 322.540, 129.900],
  ["M9", 322.540, 131.900], ["M9", 322.540, 133.900], ["M9", 316.540, 115.900], ["M9", 316.540, 117.900],
  ["M9", 316.540, 119.900], ["M9", 316.540, 121.900], ["M9", 316.540, 123.900], ["M9", 316.540, 125.900],
  ["M9", 316.540, 127.900], ["M9", 316.540, 129.900], ["M9", 316.540, 131.900], ["M9", 316.540, 133.900],
  ["M9", 376.540, 65.900], ["M9", 376.540, 67.900], ["M9", 376.540, 69.900], ["M9", 376.540, 71.900],
  ["M9", 376.540, 73.900], ["M9", 376.540, 75.900], ["M9", 376.540, 77.900], ["M9", 376.540, 79.900],
  ["M9", 376.540, 81.900], ["M9", 376.540, 83.900], ["M9", 370.540, 65.900], ["M9", 370.540, 67.900],
  ["M9", 370.540, 69.900], ["M9", 370.540, 71.900], ["M9", 370.540, 73.900], ["M9", 370.540, 75.900],
  ["M9", 370.540, 77.900], ["M9", 370.540, 79.900], ["M9", 370.540, 81.900], ["M9", 370.540, 83.900],
  ["M9", 364.540, 65.900], ["M9", 364.540, 67.900], ["M9", 364.540, 69.900], ["M9", 364.540, 71.900],
  ["M9", 364.540, 73.900], ["M9", 364.540, 75.900], ["M9", 364.540, 77.900], ["M9", 364.540, 79.900],
  ["M9", 364.540, 81.900], ["M9", 364.540, 83.900], ["M9", 376.540, 165.900], ["M9", 376.540, 167.900],
  ["M9", 376.540, 169.900], ["M9", 376.540, 171.900], ["M9", 376.540, 173.900], ["M9", 376.540, 175.900],
  ["M9", 376.540, 177.900], ["M9", 376.540, 179.900], ["M9", 376.540, 181.900], ["M9", 376.540, 183.900],
  ["M9", 370.540, 165.900], ["M9", 370.540, 167.900], ["M9", 370.540, 169.900], ["M9", 370.540, 171.900],
  ["M9", 370.540, 173.900], ["M9", 370.540, 175.900], ["M9", 370.540, 177.900], ["M9", 370.540, 179.900],
  ["M9", 370.540, 181.900], ["M9", 370.540, 183.900], ["M9", 364.540, 165.900], ["M9", 364.540, 167.900],
  ["M9", 364.540, 169.900], ["M9", 364.540, 171.900], ["M9", 364.540, 173.900], ["M9", 364.540, 175.900],
  ["M9", 364.540, 177.900], ["M9", 364.540, 179.900], ["M9", 364.540, 181.900], ["M9", 364.540, 183.900],
]
sources.VSS = [
  ["M9", 25.540, 65.900], ["M9", 25.540, 67.900], ["M9", 25.540, 69.900], ["M9", 25.540, 71.900],
  ["M9", 25.540, 73.900], ["M9", 25.540, 75.900], ["M9", 25.540, 77.900], ["M9", 25.540, 79.900],
  ["M9", 25.540, 81.900], ["M9", 25.540, 83.900], ["M9", 19.540, 65.900], ["M9", 19.540, 67.900],
  ["M9", 19.540, 69.900], ["M9", 19.540, 71.900], ["M9", 19.540, 73.900], ["M9", 19.540, 75.900],
  ["M9", 19.540, 77.900], ["M9", 19.540, 79.900], ["M9", 19.540, 81.900], ["M9", 19.540, 83.900],
  ["M9", 13.540, 65.900], ["M9", 13.540, 67.900], ["M9", 13.540, 69.900], ["M9", 13.540, 71.900],
  ["M9", 13.540, 73.900], ["M9", 13.540, 75.900], ["M9", 13.540, 77.900], ["M9", 13.540, 79.900],
  ["M9", 13.540, 81.900], ["M9", 13.540, 83.900], ["M9", 25.540, 165.900], ["M9", 25.540, 167.900],
  ["M9", 25.540, 169.900], ["M9", 25.540, 171.900], ["M9", 25.540, 173.900], ["M9", 25.540, 175.900],
  ["M9", 25.540, 177.900], ["M9", 25.540, 179.900], ["M9", 25.540, 181.900], ["M9", 25.540, 183.900],
  ["M9", 19.540, 165.900], ["M9", 19.540, 167.900], ["M9", 19.540, 169.900], ["M9", 19.540, 171.900],
  ["M9", 19.540, 173.900], ["M9", 19.540, 175.900], ["M9", 19.540, 177.900], ["M9", 19.540, 179.900],
  ["M9", 19.540, 181.900], ["M9", 19.540, 183.900], ["M9", 13.540, 165.900], ["M9", 13.540, 167.900],
  ["M9", 13.540, 169.900], ["M9", 13.540, 171.900], ["M9", 13.540, 173.900], ["M9", 13.540, 175.900],
  ["M9", 13.540, 177.900], ["M9", 13.540, 179.900], ["M9", 13.540, 181.900], ["M9", 13.540, 183.900],
  ["M9", 79.540, 15.900], ["M9", 79.540, 17.900], ["M9", 79.540, 19.900], ["M9", 79.540, 21.900],
  ["M9", 79.540, 23.900], ["M9", 79.540, 25.900], ["M9", 79.540, 27.900], ["M9", 79.540, 29.900],
  ["M9", 79.540, 31.900], ["M9", 79.540, 33.900], ["M9", 73.540, 15.900], ["M9", 73.540, 17.900],
  ["M9", 73.540, 19.900], ["M9", 73.540, 21.900], ["M9", 73.540, 23.900], ["M9", 73.540, 25.900],
  ["M9", 73.540, 27.900], ["M9", 73.540, 29.900], ["M9", 73.540, 31.900], ["M9", 73.540, 33.900],
  ["M9", 67.540, 15.900], ["M9", 67.540, 17.900], ["M9", 67.540, 19.900], ["M9", 67.540, 21.900],
  ["M9", 67.540, 23.900], ["M9", 67.540, 25.900], ["M9", 67.540, 27.900], ["M9", 67.540, 29.900],
  ["M9", 67.540, 31.900], ["M9", 67.540, 33.900], ["M9", 79.540, 115.900], ["M9", 79.540, 117.900],
  ["M9", 79.540, 119.900], ["M9", 79.540, 121.900], ["M9", 79.540, 123.900], ["M9", 79.540, 125.900],
  ["M9", 79.540, 127.900], ["M9", 79.540, 129.900], ["M9", 79.540, 131.900], ["M9", 79.540, 133.900],
  ["M9", 73.540, 115.900], ["M9", 73.540, 117.900], ["M9", 73.540, 119.900], ["M9", 73.540, 121.900],
  ["M9", 73.540, 123.900], ["M9", 73.540, 125.900], ["M9", 73.540, 127.900], ["M9", 73.540, 129.900],
  ["M9", 73.540, 131.900], ["M9", 73.540, 133.900], ["M9", 67.540, 115.900], ["M9", 67.540, 117.900],
  ["M9", 67.540, 119.900], ["M9", 67.540, 121.900], ["M9", 67.540, 123.900], ["M9", 67.540, 125.900],
  ["M9", 67.540, 127.900], ["M9", 67.540, 129.900], ["M9", 67.540, 131.900], ["M9", 67.540, 133.900],
  ["M9", 127.540, 65.900], ["M9", 127.540, 67.900], ["M9", 127.540, 69.900], ["M9", 127.540, 71.900],
  ["M9", 127.540, 73.900], ["M9", 127.540, 75.900], ["M9", 127.540, 77.900], ["M9", 127.540, 79.900],
  ["M9", 127.540, 81.900], ["M9", 127.540, 83.900], ["M9", 121.540, 65.900], ["M9", 121.540, 67.900],
  ["M9", 121.540, 69.900], ["M9", 121.540, 71.900], ["M9", 121.540, 73.900], ["M9", 121.540, 75.900],
  ["M9", 121.540, 77.900], ["M9", 121.540, 79.900], ["M9", 121.540, 81.900], ["M9", 121.540, 83.900],
  ["M9", 115.540, 65.900], ["M9", 115.540, 67.900], ["M9", 115.540, 69.900], ["M9", 115.540, 71.900],
  ["M9", 115.540, 73.900], ["M9", 115.540, 75.900], ["M9", 115.540, 77.900], ["M9", 115.540, 79.900],
  ["M9", 115.540, 81.900], ["M9", 115.540, 83.900], ["M9", 127.540, 165.900], ["M9", 127.540, 167.900],
  ["M9", 127.540, 169.900], ["M9", 127.540, 171.900], ["M9", 127.540, 173.900], ["M9", 127.540, 175.900],
  ["M9", 127.540, 177.900], ["M9", 127.540, 179.900], ["M9", 127.540, 181.900], ["M9", 127.540, 183.900],
  ["M9", 121.540, 165.900], ["M9", 121.540, 167.900], ["M9", 121.540, 169.900], ["M9", 121.540, 171.900],
  ["M9", 121.540, 173.900], ["M9", 121.540, 175.900], ["M9", 121.540, 177.900], ["M9", 121.540, 179.900],
  ["M9", 121.540, 181.900], ["M9", 121.540, 183.900], ["M9", 115.540, 165.900], ["M9", 115.540, 167.900],
  ["M9", 115.540, 169.900], ["M9", 115.540, 171.900], ["M9", 115.540, 173.900], ["M9", 115.540, 175.900],
  ["M9", 115.540, 177.900], ["M9", 115.540, 179.900], ["M9", 115.540, 181.900], ["M9", 115.540, 183.900],
  ["M9", 175.540, 15.900], ["M9", 175.540, 17.900], ["M9", 175.540, 19.900], ["M9", 175.540, 21.900],
  ["M9", 175.540, 23.900], ["M9", 175.540, 25.900], ["M9", 175.540, 27.900], ["M9", 175.540, 29.900],
  ["M9", 175.540, 31.900], ["M9", 175.540, 33.900], ["M9", 169.540, 15.900], ["M9", 169.540, 17.900],
  ["M9", 169.540, 19.900], ["M9", 169.540, 21.900], ["M9", 169.540, 23.900], ["M9", 169.540, 25.900],
  ["M9", 169.540, 27.900], ["M9", 169.540, 29.900], ["M9", 169.540, 31.900], ["M9", 169.540, 33.900],
  ["M9", 163.540, 15.900], ["M9", 163.540, 17.900], ["M9", 163.540, 19.900], ["M9", 163.540, 21.900],
  ["M9", 163.540, 23.900], ["M9", 163.540, 25.900], ["M9", 163.540, 27.900], ["M9", 163.540, 29.900],
  ["M9", 163.540, 31.900], ["M9", 163.540, 33.900], ["M9", 175.540, 115.900], ["M9", 175.540, 117.900],
  ["M9", 175.540, 119.900], ["M9", 175.540, 121.900], ["M9", 175.540, 123.900], ["M9", 175.540, 125.900],
  ["M9", 175.540, 127.900], ["M9", 175.540, 129.900], ["M9", 175.540, 131.900], ["M9", 175.540, 133.900],
  ["M9", 169.540, 115.900], ["M9", 169.540, 117.900], ["M9", 169.540, 119.900], ["M9", 169.540, 121.900],
  ["M9", 169.540, 123.900], ["M9", 169.540, 125.900], ["M9", 169.540, 127.900], ["M9", 169.540, 129.900],
  ["M9", 169.540, 131.900], ["M9", 169.540, 133.900], ["M9", 163.540, 115.900], ["M9", 163.540, 117.900],
  ["M9", 163.540, 119.900], ["M9", 163.540, 121.900], ["M9", 163.540, 123.900], ["M9", 163.540, 125.900],
  ["M9", 163.540, 127.900], ["M9", 163.540, 129.900], ["M9", 163.540, 131.900], ["M9", 163.540, 133.900],
  ["M9", 229.540, 65.900], ["M9", 229.540, 67.900], ["M9", 229.540, 69.900], ["M9", 229.540, 71.900],
  ["M9", 229.540, 73.900], ["M9", 229.540, 75.900], ["M9", 229.540, 77.900], ["M9", 229.540, 79.900],
  ["M9", 229.540, 81.900], ["M9", 229.540, 83.900], ["M9", 223.540, 65.900], ["M9", 223.540, 67.900],
  ["M9", 223.540, 69.900], ["M9", 223.540, 71.900], ["M9", 223.540, 73.900], ["M9", 223.540, 75.900],
  ["M9", 223.540, 77.900], ["M9", 223.540, 79.900], ["M9", 223.540, 81.900], ["M9", 223.540, 83.900],
  ["M9", 217.540, 65.900], ["M9", 217.540, 67.900], ["M9", 217.540, 69.900], ["M9", 217.540, 71.900],
  ["M9", 217.540, 73.900], ["M9", 217.540, 75.900], ["M9", 217.540, 77.900], ["M9", 217.540, 79.900],
  ["M9", 217.540, 81.900], ["M9", 217.540, 83.900], ["M9", 229.540, 165.900], ["M9", 229.540, 167.900],
  ["M9", 229.540, 169.900], ["M9", 229.540, 171.900], ["M9", 229.540, 173.900], ["M9", 229.540, 175.900],
  ["M9", 229.540, 177.900], ["M9", 229.540, 179.900], ["M9", 229.540, 181.900], ["M9", 229.540, 183.900],
  ["M9", 223.540, 165.900], ["M9", 223.540, 167.900], ["M9", 223.540, 169.900], ["M9", 223.540, 171.900],
  ["M9", 223.540, 173.900], ["M9", 223.540, 175.900], ["M9", 223.540, 177.900], ["M9", 223.540, 179.900],
  ["M9", 223.540, 181.900], ["M9", 223.540, 183.900], ["M9", 217.540, 165.900], ["M9", 217.540, 167.900],
  ["M9", 217.540, 169.900], ["M9", 217.540, 171.900], ["M9", 217.540, 173.900], ["M9", 217.540, 175.900],
  ["M9", 217.540, 177.900], ["M9", 217.540, 179.900], ["M9", 217.540, 181.900], ["M9", 217.540, 183.900],
  ["M9", 277.540, 15.900], ["M9", 277.540, 17.900], ["M9", 277.540, 19.900], ["M9", 277.540, 21.900],
  ["M9", 277.540, 23.900], ["M9", 277.540, 25.900], ["M9", 277.540, 27.900], ["M9", 277.540, 29.900],
  ["M9", 277.540, 31.900], ["M9", 277.540, 33.900], ["M9", 271.540, 15.900], ["M9", 271.540, 17.900],
  ["M9", 271.540, 19.900], ["M9", 271.540, 21.900], ["M9", 271.540, 23.900], ["M9", 271.540, 25.900],
  ["M9", 271.540, 27.900], ["M9", 271.540, 29.900], ["M9", 271.540, 31.900], ["M9", 271.540, 33.900],
  ["M9", 265.540, 15.900], ["M9", 265.540, 17.900], ["M9", 265.540, 19.900], ["M9", 265.540, 21.900],
  ["M9", 265.540, 23.900], ["M9", 265.540, 25.900], ["M9", 265.540, 27.900], ["M9", 265.540, 29.900],
  ["M9", 265.540, 31.900], ["M9", 265.540, 33.900], ["M9", 277.540, 115.900], ["M9", 277.540, 117.900],
  ["M9", 277.540, 119.900], ["M9", 277.540, 121.900], ["M9", 277.540, 123.900], ["M9", 277.540, 125.900],
  ["M9", 277.540, 127.900], ["M9", 277.540, 129.900], ["M9", 277.540, 131.900], ["M9", 277.540, 133.900],
  ["M9", 271.540, 115.900], ["M9", 271.540, 117.900], ["M9", 271.540, 119.900], ["M9", 271.540, 121.900],
  ["M9", 271.540, 123.900], ["M9", 271.540, 125.900], ["M9", 271.540, 127.900], ["M9", 271.540, 129.900],
  ["M9", 271.540, 131.900], ["M9", 271.540, 133.900], ["M9", 265.540, 115.900], ["M9", 265.540, 117.900],
  ["M9", 265.540, 119.900], ["M9", 265.540, 121.900], ["M9", 265.540, 123.900], ["M9", 265.540, 125.900],
  ["M9", 265.540, 127.900], ["M9", 265.540, 129.900], ["M9", 265.540, 131.900], ["M9", 265.540, 133.900],
  ["M9", 325.540, 65.900], ["M9", 325.540, 67.900], ["M9", 325.540, 69.900], ["M9", 325.540, 71.900],
  ["M9", 325.540, 73.900], ["M9", 325.540, 75.900], ["M9", 325.540, 77.900], ["M9", 325.540, 79.900],
  ["M9", 325.540, 81.900], ["M9", 325.540, 83.900], ["M9", 319.540, 65.900], ["M9", 319.540, 67.900],
  ["M9", 319.540, 69.900], ["M9", 319.540, 71.900], ["M9", 319.540, 73.900], ["M9", 319.540, 75.900],
  ["M9", 319.540, 77.900], ["M9", 319.540, 79.900], ["M9", 319.540, 81.900], ["M9", 319.540, 83.900],
  ["M9", 313.540, 65.900], ["M9", 313.540, 67.900], ["M9", 313.540, 69.900], ["M9", 313.540, 71.900],
  ["M9", 313.540, 73.900], ["M9", 313.540, 75.900], ["M9", 313.540, 77.900], ["M9", 313.540, 79.900],
  ["M9", 313.540, 81.900], ["M9", 313.540, 83.900], ["M9", 325.540, 165.900], ["M9", 325.540, 167.900],
  ["M9", 325.540, 169.900], ["M9", 325.540, 171.900], ["M9", 325.540, 173.900], ["M9", 325.540, 175.900],
  ["M9", 325.540, 177.900], ["M9", 325.540, 179.900], ["M9", 325.540, 181.900], ["M9", 325.540, 183.900],
  ["M9", 319.540, 165.900], ["M9", 319.540, 167.900], ["M9", 319.540, 169.900], ["M9", 319.540, 171.900],
  ["M9", 319.540, 173.900], ["M9", 319.540, 175.900], ["M9", 319.540, 177.900], ["M9", 319.540, 179.900],
  ["M9", 319.540, 181.900], ["M9", 319.540, 183.900], ["M9", 313.540, 165.900], ["M9", 313.540, 167.900],
  ["M9", 313.540, 169.900], ["M9", 313.540, 171.900], ["M9", 313.540, 173.900], ["M9", 313.540, 175.900],
  ["M9", 313.540, 177.900], ["M9", 313.540, 179.900], ["M9", 313.540, 181.900], ["M9", 313.540, 183.900],
  ["M9", 379.540, 15.900], ["M9", 379.540, 17.900], ["M9", 379.540, 19.900], ["M9", 379.540, 21.900],
  ["M9", 379.540, 23.900], ["M9", 379.540, 25.900], ["M9", 379.540, 27.900], ["M9", 379.540, 29.900],
  ["M9", 379.540, 31.900], ["M9", 379.540, 33.900], ["M9", 373.540, 15.900], ["M9", 373.540, 17.900],
  ["M9", 373.540, 19.900], ["M9", 373.540, 21.900], ["M9", 373.540, 23.900], ["M9", 373.540, 25.900],
  ["M9", 373.540, 27.900], ["M9", 373.540, 29.900], ["M9", 373.540, 31.900], ["M9", 373.540, 33.900],
  ["M9", 367.540, 15.900], ["M9", 367.540, 17.900], ["M9", 367.540, 19.900], ["M9", 367.540, 21.900],
  ["M9", 367.540, 23.900], ["M9", 367.540, 25.900], ["M9", 367.540, 27.900], ["M9", 367.540, 29.900],
  ["M9", 367.540, 31.900], ["M9", 367.540, 33.900], ["M9", 379.540, 115.900], ["M9", 379.540, 117.900],
  ["M9", 379.540, 119.900], ["M9", 379.540, 121.900], ["M9", 379.540, 123.900], ["M9", 379.540, 125.900],
  ["M9", 379.540, 127.900], ["M9", 379.540, 129.900], ["M9", 379.540, 131.900], ["M9", 379.540, 133.900],
  ["M9", 373.540, 115.900], ["M9", 373.540, 117.900], ["M9", 373.540, 119.900], ["M9", 373.540, 121.900],
  ["M9", 373.540, 123.900], ["M9", 373.540, 125.900], ["M9", 373.540, 127.900], ["M9", 373.540, 129.900],
  ["M9", 373.540, 131.900], ["M9", 373.540, 133.900], ["M9", 367.540, 115.900], ["M9", 367.540, 117.900],
  ["M9", 367.540, 119.900], ["M9", 367.540, 121.900], ["M9", 367.540, 123.900], ["M9", 367.540, 125.900],
  ["M9", 367.540, 127.900], ["M9", 367.540, 129.900], ["M9", 367.540, 131.900], ["M9", 367.540, 133.900],
]
