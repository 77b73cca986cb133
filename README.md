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

**Status: both levels are signed off in both workloads with the scan clock
pins on the south edge and each workload's power over its defining
activity (closing run 6, runs/closing-run-6.rst); that layout is not yet
tagged as a release.** Release 1.0 (doc/release.rst, commit 09589ab, tag
`v1.0`, closing run 2) is signed off at both levels in both workloads, but
its shift-workload power averaged the bench's whole shift test, which is
mostly functional traffic, and its four scan clock pins stand on the west
edge, where the requirements put test on the south (design review,
findings 35 and 36). Each workload's power is now taken over its defining
activity alone (commit 3384f1b), and the scan clock pins stand on the south
edge (commit 9874ed0). Closing run 4 (runs/closing-run-4.rst) built both
levels with these changes from an empty build folder; closing runs 5 and 6
went on from its saved stages. Both of the top's fix stages lay their route
from the guides in a session of their own (commits 6b7bd84 and a486547),
and a last stage swaps two listed cells to a faster threshold voltage in
place, for a slew and a port-skew miss that the first sign-off of closing
run 6 found (commit 0cabfe3). On that top, `signoff` gives SIGNOFF PASS in
both workloads: setup +8.4 ps at SS, hold +3.0 ps at FF. Every own check
passes on it. **RTL freeze: commit 734daee**, with 100% line and branch
coverage at both levels.

What is not shown: no run has yet been one uninterrupted `make signoff`.
Closing run 3 (runs/closing-run-3.rst) tried that, and the detailed route
of the top's first fix stage stopped on a pin without an access point;
closing runs 4 to 6 each went on from the last one's saved stages, and in
closing run 6 the sign-off, own checks and views after the swap stage were
run as their own make targets. On the machine of closing runs 4 to 6 the
whole run takes longer than a session: the top's detailed route took 158
minutes on fourteen threads, its two fix stages 160 and 187 minutes, and
the two top sign-offs side by side about 70 minutes. The swap stage's list names instances
of this layout, so a rebuild that names them otherwise stops at that stage
until its list is made again. The layout of closing run 6 has no `signoff
run --release` run and no release tag yet. doc/release.rst lists the open
items of release 1.0.

## Targets and results

Every figure below comes from closing run 6 (tile: the layout of closing
run 4, equal to release 1.0's; top: closing run 4 through detailed routing,
then its fix stages and the swap stage of commit 0cabfe3), unless the row
says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, input port to output port | at most 16 cycles | 14 cycles | top bench, workload run (sign-off `bench` and `goals`) |
| Throughput | at least 24 sectors per 25 ns crossing | 26.57 | as above |
| Setup and hold, routed tile (sign-off, three modes, SS/TT/FF) | no negative slack | setup +3.2 ps (func, SS); hold +13.8 ps (SS), +12.0 ps (TT), +12.6 ps (FF) in every mode; SIGNOFF PASS in both workloads | closing run 6 (the same figures as closing runs 2 and 4) |
| Setup and hold, routed top (sign-off, tile views, three modes, SS/TT/FF) | no negative slack | setup +8.4 ps (func, SS), +302.8 ps (shift and capture, SS); hold +4.0 ps (func, FF), +3.0 ps (shift and capture, FF); SIGNOFF PASS in both workloads | closing run 6 |
| Flat timing across the hierarchy (own check, both netlists and SPEFs) | no negative slack | setup +5.0 ps (func, SS); hold +3.7 ps (func, FF), +3.0 ps (shift and capture, FF); FLAT PASS in all six runs | closing run 6 |
| Skew in each clock domain through the hierarchy (own check) | at most 100 ps | core_clk 81.0 ps (SS), 66.5 ps (FF); scan_clk0 81.0 ps in shift and in capture (SS); scan_clk1 to scan_clk3 at most 44.2 ps (SS) | closing run 6 |
| Shift phase offsets at the tiles (own check) | within 100 ps of nominal | +2.8, +20.9, +24.6 ps at SS; -2.5, +11.2, +16.4 ps at FF | closing run 6 |
| Hold buffers, all modes (own check) | under 8% of cell area | block 3.34% (tiles counted eight times); tile 3.23%, top 4.59% | closing run 6 |
| SLVT share (own check) | at most 32% of cells | tile 21.1%, top 0.8% | closing run 6 |
| Static IR drop at workload power (sign-off) | tile 0.3%, top 2.1% | power over each workload's defining activity. Tile: VDD 0.19% / VSS 0.19% func (25.64 mW), 0.04% / 0.04% shift (5.89 mW). Top: 0.92% / 1.00% func (225.5 mW), 0.22% / 0.24% shift (53.5 mW); pictures runs/spm_top_func_ir.png, runs/spm_top_shift_ir.png | closing run 6 |
| Channels between tiles (own check) | at most 10 um | 4.212 um between columns, 4.320 um between rows | closing run 6 |
| Scan chains (own checks) | one phase group each, lengths within 10% | tile 4 x 749; top 32 x 749 in the tiles and 6 of 712 to 744; shift simulation passes through all 4 tile chains and all 38 top chains | closing run 6 |
| DRC and LVS, top (sign-off) | clean | DRC passes on 160 of 800 windows (the check's own draw), LVS passes (the kit has no LVS deck; metal traced to pins) | closing run 6 |
| Tile cells, N_WINDOWS = 2 | sign-off ceiling 48,000 | 29,482 after synthesis, 31,109 placed | runs/synth-size.rst, closing run 6 |
| Top cells of its own | sign-off ceiling 32,000 | 14,871 after synthesis, 19,653 routed (tiles, taps and fill aside) | closing run 6 |
| Die outline at 62% tile utilization | | 391.93 x 199.80 um, 0.0783 mm2 | doc/spec.rst, RTL freeze |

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
| `flow/` | Yosys and OpenROAD Tcl, one script per stage; `stage.mk` holds the stage rules that both levels use (stamp, run, fix round, stream, views), `spm_tile.mk` and `top.mk` the settings and stages of each level |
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
| `make top-place`, `top-cts`, `top-groute`, `top-droute`, `top-eco`, `top-eco-split`, `top-eco-vt`, `top-gds`, `top-views` | the top up to that stage, and its hand-off views (GDS, LEF, Liberty of each corner, netlist, SPEF, SDC); it builds the tile's views first, or takes those of `TILE_BUILD=...` |
| `make top-signoff`, `make top-signoff-shift` | full sign-off of the top, functional and shift workload |
| `make own-checks` | flat timing with skew and shift phases, hold-buffer and SLVT shares, channels, IR pictures, scan shift simulation and chain structure at both levels, four-state reset simulation |
| `make signoff` | all of the above from the sources, both levels. In closing run 2 (15 cores) the tile took 52 minutes to its views, and the top 4.4 hours more to its views: detailed routing 104 minutes and the two fix stages 82 and 69 to 75 minutes, each with a detailed route of its own; then about 35 minutes of sign-off and 12 of own checks. On the slower machine of closing runs 4 to 6 the tile took 97 minutes to its views, its two sign-off runs on one thread each about 100 and 80 minutes beside the top, the top's detailed route 158 minutes on fourteen threads, its two fix stages 160 and 187 minutes, and the top's two sign-offs side by side about 70 minutes |
| `make handoff` | copies the hand-off views of both levels into `build/handoff/` with a manifest (runs/handoff-3.rst for closing run 6) |
| `make tile-early`, `make top-early`, `make top-early-synth` | early sign-off of the constraints and taps |
| `make tile-check-floorplan`, `make top-check` | floorplan and scan targets of the placed levels |
| `scripts/reset_xcheck.sh` | four-state reset simulation in Icarus |

## Test command

`make ci` is the test command, and `.ci/run` calls it. It runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile's flow
through global placement with its checks, the tile's floorplan check,
the early sign-off of both levels and the four-state reset simulation, and closes with a line of passed and
failed steps.
