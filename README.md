# sandpiper-spm

sandpiper-spm is the velocity-resolved station-pair matcher of a Level-1 muon
track-finder ASIC, built in ASAP7 for a 941 ps core clock at the SS corner.
Every cycle it takes one detector sector of 16 segments, pairs inner-station
and outer-station segments under eight velocity (beta) hypotheses in eight
hardened tiles, and sends up to six track candidates to the track sorter 14
cycles later. Configuration registers with parity sit behind an AHB-Lite
slave on a 250 MHz fabric clock. The design has full scan on four staggered
shift phases and clock gating.

![Routed top: eight tiles in two rows, upper row mirrored](runs/spm_top_route.png)

**Status: the tile is signed off; the top is not.** Closing run 2 (`make
signoff` from an empty build folder, runs/closing-run-2.rst; stage inputs
from the flow of commit aacae73 with the thread counts of commits fdd0540
to 7987c9a) gave the tile SIGNOFF PASS in the functional and the shift
workload, with the same figures as tile run 3, and `signoff run --release`
passes at the tile in both. Its top gives SIGNOFF FAIL in both workloads on
one check: hold at FF in func misses by 2.1 ps on four port paths into the
crossbar (`signoff/pending`); the other 28 checks pass. Flat timing, which
failed in top run 3, passes in all three modes at both corners, and every
own check passes. The cause of the miss is found (the flow read its
constraints before the routed parasitics, so its port budgets came from
another reference register than sign-off's); the fix is in the flow from
commit 86ff692, and the top's fix stages have to run again. The last
signed-off top is top run 3 (flow of commit 6779b63, SIGNOFF PASS in both
workloads, runs/top-route-3.rst), whose flat timing misses hold by 2.9 ps.
`signoff run --release` has not given a verdict at the top. Release 1.0
(doc/release.rst) is not out. **RTL freeze: commit 734daee**, with 100% line
and branch coverage at both levels.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, input port to output port | at most 16 cycles | 14 cycles | top bench, workload run; top sign-off goals, runs/top-signoff-1.rst |
| Throughput | at least 24 sectors per 25 ns crossing | 26.57 | as above |
| Setup and hold, routed tile (sign-off, three modes, SS/TT/FF) | no negative slack | setup +3.2 ps (func, SS); hold +12.0 ps (TT), +12.6 ps (FF); SIGNOFF PASS in both workloads | tile run 3, runs/tile-route-3.rst |
| Setup and hold, routed top (sign-off, tile views, three modes, SS/TT/FF) | no negative slack | setup +22.0 ps (SS), hold +0.3 ps (FF), every mode; SIGNOFF PASS in both workloads | top run 3, runs/top-route-3.rst |
| Flat timing across the hierarchy (own check, both netlists) | no negative slack | setup +5.0 ps (func, SS), hold +1.7 ps (func, FF), shift and capture pass (hold +2.1 ps at FF); FLAT PASS in all six runs. Top run 3: hold -2.9 ps (func, FF) | closing run 2 (top not signed off, see status); top run 3 |
| Skew in each clock domain through the hierarchy (own check) | at most 100 ps | core_clk 63.0 ps (SS), 50.4 ps (FF); scan_clk0 64.3 ps in shift, 64.7 ps in capture (SS) | top run 3 |
| Shift phase offsets at the tiles (own check) | within 100 ps of nominal | +42.3, +19.1, +13.7 ps at SS; -3.2, -11.2, -7.8 ps at FF | top run 3 |
| Hold buffers, all modes (own check) | under 8% of cell area | block 3.38% (tiles counted eight times); tile 3.23%, top 5.00% | tile run 3, top run 3 |
| SLVT share (own check) | at most 32% of cells | tile 21.1%, top 1.2% | tile run 3, top run 3 |
| Static IR drop at workload power (sign-off) | tile 0.3%, top 2.1% | tile: 0.19% func (25.57 mW), 0.04% shift (5.30 mW); top: VDD 0.92% / VSS 1.00% func (220.1 mW), 0.19% / 0.21% shift (45.6 mW); pictures runs/spm_top_func_ir.png, runs/spm_top_shift_ir.png | tile run 3, top run 3 |
| Channels between tiles (own check) | at most 10 um | 4.212 um between columns, 4.320 um between rows | closing run 1, `make top-check` on the placed top (the same floorplan as top run 3) |
| Scan chains (own checks) | one phase group each, lengths within 10% | tile 4 x 749; top 32 x 749 in the tiles and 6 of 716 to 739; shift simulation passes through all 4 tile chains and all 38 top chains (`make scan-checks`) | tile run 3, top run 3 |
| DRC and LVS, top (sign-off) | clean | DRC passes on 160 of 800 windows (the check's own draw), LVS passes (the kit has no LVS deck; metal traced to pins) | top run 3 |
| Tile cells, N_WINDOWS = 2 | sign-off ceiling 48,000 | 29,482 after synthesis, 31,109 placed (run 3) | runs/synth-size.rst, runs/tile-route-3.rst |
| Top cells of its own | sign-off ceiling 32,000 | 14,798 after synthesis, 19,553 routed (tiles, taps and fill aside) | top run 3 |
| Die outline at 62% tile utilization | | 391.93 x 199.80 um, 0.0783 mm2 | doc/spec.rst, RTL freeze |

Tile run 3 is the tile of commit 8d8446a; top run 3 is the top of commit
6779b63 (both fix rounds) on it.

Flat timing (`make top-flat`) disconnects the SE pins of the clock gates, because
OpenSTA passes no edge through a gate whose SE is held at 1, so paths into the
gates' test enables are not timed there; each of its reports says so. Sign-off
times those paths.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `spm_pkg` holds `N_WINDOWS` |
| `tb/` | self-checking top and tile benches, the four-state reset bench |
| `model/` | Python reference model, and the generator of `tests/cases/` |
| `constraints/` | SDC per level and mode (func, shift, capture) and for the flow |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage |
| `scripts/` | the project's own checks and CI steps |
| `signoff/` | sign-off configurations, the specification's locked limits, pending misses |
| `doc/` | the specification, the interface, the design review |
| `runs/` | run records and pictures |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, Python 3, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), and the
installed `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from it counts as signed off.

## Building

`build/` holds everything that is built. Each stage saves a database and is
redone only when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make tile` | tile from RTL through routing, GDS and views for the top (about 2 hours on eight threads, most of it detailed routing) |
| `make tile-place`, `tile-cts`, `tile-groute`, `tile-droute`, `tile-finish`, `tile-views` | the tile up to that stage |
| `make tile-signoff`, `make tile-signoff-shift` | full sign-off of the tile, functional and shift workload |
| `make top-place`, `top-cts`, `top-groute`, `top-droute`, `top-eco`, `top-eco-split`, `top-gds`, `top-views` | the top up to that stage, and its hand-off views (GDS, LEF, Liberty of each corner, netlist, SPEF, SDC); it builds the tile's views first, or takes those of `TILE_BUILD=...` |
| `make top-signoff`, `make top-signoff-shift` | full sign-off of the top, functional and shift workload |
| `make own-checks` | flat timing with skew and shift phases, hold-buffer and SLVT shares, channels, IR pictures, scan shift simulation and chain structure at both levels, four-state reset simulation |
| `make signoff` | all of the above from the sources, both levels. In closing run 2 (15 cores) the tile took 52 minutes to its views, and the top 4.4 hours more to its views: detailed routing 104 minutes and the two fix stages 82 and 69 minutes, each with a detailed route of its own |
| `make tile-early`, `make top-early`, `make top-early-synth` | early sign-off of the constraints and taps |
| `make tile-check-floorplan`, `make top-check` | floorplan and scan targets of the placed levels |
| `scripts/reset_xcheck.sh` | four-state reset simulation in Icarus |

## Test command

`make ci` is the test command, and `.ci/run` calls it. It runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile's flow
through global placement with its checks, the tile's floorplan check,
the early sign-off of both levels and the four-state reset simulation, and closes with a line of passed and
failed steps.
