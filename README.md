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

**Status: release 1.0 is signed off at both levels in both workloads; two
departures from the requirements found in it since are fixed in the flow,
and the top is not yet signed off with them.** Closing run 2
(runs/closing-run-2.rst) built the block with `make signoff` from committed
files on an empty build folder, started at commit fdd0540. It gave the tile
SIGNOFF PASS in the functional and the shift workload. Its top missed hold
by 2.1 ps at FF on four port paths, because the flow read its constraints
before the routed parasitics and so took another reference register for the
port budgets than sign-off does. The flow was fixed (commits 37893a8 and
86ff692), and the run went on from the top's fix stage with that flow
(restarted once at the split stage, after the environment was restarted).
The final top gives SIGNOFF PASS in both workloads: setup +34.6 ps at SS,
hold +2.8 ps at FF. Every own check passes on it. `signoff run --release`:
SIGNOFF PASS at both levels in both workloads (tile 28 checks, top 30, runs/closing-run-2.rst). This is release 1.0 (doc/release.rst), commit 09589ab, tag `v1.0`.
**RTL freeze: commit 734daee**, with 100% line and branch coverage at both
levels.

The two departures (design review, findings 35 and 36): release 1.0's
shift-workload power and drop are averaged over the bench's whole shift
test, which is mostly functional traffic, capture and resets, so its shift
figures measure a mix; and its four scan clock pins stand on the west edge,
where the requirements put test on the south. Each workload's power is now
taken over its defining activity alone (commit 3384f1b), and the scan clock
pins stand on the south edge (commit 9874ed0). Closing run 4
(runs/closing-run-4.rst) builds both levels with these changes from an
empty build folder, and closing run 5 (runs/closing-run-5.rst) goes on from
its saved stages. The tile gives SIGNOFF PASS in both workloads, with the
same layout and timing as release 1.0 and the windowed power (shift 5.89
mW, 0.04% of drop). The top was routed with no violation. Its first fix
stage now lays its route from the guides in a session of its own (commit
6b7bd84); that route ended with no violation, and the own flat timing
check passes on its database in all six runs (closing run 5). The route of
the changed nets in the second fix stage stopped on a pin without an access
point, on another flop's D pin, so the top has no sign-off with the new
pins and windows yet. Until it has, the top's figures below are release
1.0's.

What is not shown: no run has yet been one uninterrupted `make signoff`.
Closing run 3 (runs/closing-run-3.rst) tried that, and the detailed route
of the top's first fix stage stopped on a pin without an access point. The
fix stages route their repaired database again in a new session when that
happens (commit 8cbf712), and both of the top's fix stages now take that
route from the start (commit 6b7bd84 for the first; the second's setting
is not yet run). On the machine of closing runs 4 and 5 the whole run
takes longer than a session (the top's detailed route took 158 minutes on
fourteen threads, and each fix stage's route from the guides about as
long). The skew of
`scan_clk0` in capture at SS is 96.5 ps against 100 ps, less than the 10 ps
of margin that the project aims to keep on skew (runs/top-skew-diagnosis.rst).
doc/release.rst lists these and the other open items.

## Targets and results

Every figure below comes from closing run 2 (tile: stage inputs of commit
fdd0540; top: the same through detailed routing, then its fix stages,
finish and views from commit 86ff692), unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, input port to output port | at most 16 cycles | 14 cycles | top bench, workload run (sign-off `bench` and `goals`) |
| Throughput | at least 24 sectors per 25 ns crossing | 26.57 | as above |
| Setup and hold, routed tile (sign-off, three modes, SS/TT/FF) | no negative slack | setup +3.2 ps (func, SS); hold +13.8 ps (SS), +12.0 ps (TT), +12.6 ps (FF) in every mode; SIGNOFF PASS in both workloads | closing run 2 (the same figures as tile run 3) |
| Setup and hold, routed top (sign-off, tile views, three modes, SS/TT/FF) | no negative slack | setup +34.6 ps (func, SS), +281.4 ps (shift and capture, SS); hold +2.8 ps (FF), every mode; SIGNOFF PASS in both workloads | closing run 2 |
| Flat timing across the hierarchy (own check, both netlists and SPEFs) | no negative slack | setup +5.0 ps (func, SS); hold +2.8 ps (func, FF), +2.2 ps (shift and capture, FF); FLAT PASS in all six runs | closing run 2 |
| Skew in each clock domain through the hierarchy (own check) | at most 100 ps | core_clk 82.2 ps (SS), 62.4 ps (FF); scan_clk0 82.2 ps in shift and 96.5 ps in capture (SS) | closing run 2 |
| Shift phase offsets at the tiles (own check) | within 100 ps of nominal | +39.8, +35.6, +39.8 ps at SS; -2.2, +3.5, +10.5 ps at FF | closing run 2 |
| Hold buffers, all modes (own check) | under 8% of cell area | block 3.35% (tiles counted eight times); tile 3.23%, top 4.69% | closing run 2 |
| SLVT share (own check) | at most 32% of cells | tile 21.1%, top 1.0% | closing run 2 |
| Static IR drop at workload power (sign-off) | tile 0.3%, top 2.1% | tile, power over each workload's defining activity: VDD 0.19% / VSS 0.19% func (25.64 mW), 0.04% / 0.04% shift (5.89 mW). Top, power over the whole test of each workload (release 1.0, finding 35): VDD 0.92% / VSS 1.00% func (220.3 mW), 0.20% / 0.21% shift (45.6 mW); pictures runs/spm_top_func_ir.png, runs/spm_top_shift_ir.png | tile: closing run 4; top: closing run 2 |
| Channels between tiles (own check) | at most 10 um | 4.212 um between columns, 4.320 um between rows | closing run 2 |
| Scan chains (own checks) | one phase group each, lengths within 10% | tile 4 x 749; top 32 x 749 in the tiles and 6 of 714 to 741; shift simulation passes through all 4 tile chains and all 38 top chains | closing run 2 |
| DRC and LVS, top (sign-off) | clean | DRC passes on 160 of 800 windows (the check's own draw), LVS passes (the kit has no LVS deck; metal traced to pins) | closing run 2 |
| Tile cells, N_WINDOWS = 2 | sign-off ceiling 48,000 | 29,482 after synthesis, 31,109 placed | runs/synth-size.rst, closing run 2 |
| Top cells of its own | sign-off ceiling 32,000 | 14,768 after synthesis, 19,644 routed (tiles, taps and fill aside) | closing run 2 |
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
| `make top-place`, `top-cts`, `top-groute`, `top-droute`, `top-eco`, `top-eco-split`, `top-gds`, `top-views` | the top up to that stage, and its hand-off views (GDS, LEF, Liberty of each corner, netlist, SPEF, SDC); it builds the tile's views first, or takes those of `TILE_BUILD=...` |
| `make top-signoff`, `make top-signoff-shift` | full sign-off of the top, functional and shift workload |
| `make own-checks` | flat timing with skew and shift phases, hold-buffer and SLVT shares, channels, IR pictures, scan shift simulation and chain structure at both levels, four-state reset simulation |
| `make signoff` | all of the above from the sources, both levels. In closing run 2 (15 cores) the tile took 52 minutes to its views, and the top 4.4 hours more to its views: detailed routing 104 minutes and the two fix stages 82 and 69 to 75 minutes, each with a detailed route of its own; then about 35 minutes of sign-off and 12 of own checks. On the slower machine of closing run 4 the tile took 97 minutes to its views, its two sign-off runs on one thread each 100 and 81 minutes beside the top, and the top's detailed route 158 minutes on fourteen threads |
| `make handoff` | copies the hand-off views of both levels into `build/handoff/` with a manifest (runs/handoff-2.rst) |
| `make tile-early`, `make top-early`, `make top-early-synth` | early sign-off of the constraints and taps |
| `make tile-check-floorplan`, `make top-check` | floorplan and scan targets of the placed levels |
| `scripts/reset_xcheck.sh` | four-state reset simulation in Icarus |

## Test command

`make ci` is the test command, and `.ci/run` calls it. It runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile's flow
through global placement with its checks, the tile's floorplan check,
the early sign-off of both levels and the four-state reset simulation, and closes with a line of passed and
failed steps.
