Closing run 2: make signoff from an empty build folder
======================================================

The machine had been replaced again, so ``build/`` was empty and closing run 1
could not go on from its saved stages. This run is the closure issue's
``make signoff`` from committed files, started on the empty folder at
2026-12-24 04:03 UTC from commit fdd0540. Its stage inputs are those of
closing run 1 (commit aacae73) except for the thread counts:

* fdd0540: the tile's back end (clock tree to views) on fourteen threads,
  since under ``make signoff`` it runs alone (eight in closing run 1);
* dd1b6b6: the top's detailed route and fix stages on eleven threads, beside
  the tile's sign-off runs on four (eight in closing run 1);
* 7987c9a: the top's two sign-off runs on seven threads each.

The thread counts of ``make signoff`` were changed before the stages that
read them had started (its steps each start a new ``make``). No other file
that a stage reads changed during the run.

Tile
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow's own timing)
   * - synthesis to placement
     - 279 s (synthesis 72 s, placement 135 s)
     -
   * - clock tree
     - 80 s
     -
   * - global route
     - 208 s
     -
   * - detailed route
     - 39.9 min (14.6 GB)
     - 12,056 violations after the first pass, 2,368, 1,793, 42, 5, 5 and 0
       after the 6th iteration
   * - fix on the routed database
     - 73 s
     - setup -11.3 ps before, 6 paths under the 3 ps margin, 58 cells moved
       to SLVT; setup +3.2 ps, hold +12.8 ps; no net routed again
   * - finish, stream, views (one corner a session)
     - 113 s
     -

The tile's detailed route on fourteen threads gave the same result as on
eight in closing run 1: the fix stage made the same moves, and ``--record``
left every tile row of runs/signoff.csv as it was (wire length 186,554 um,
setup +3.2 ps, hold +12.0 ps).

Sign-off (``make tile-signoff`` and ``make tile-signoff-shift`` under ``make
signoff``, four threads each, ``--record``), 04:55 to 05:22:

.. code-block:: text

   SIGNOFF PASS spm_tile-func: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spm_tile-shift: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The release bars, run by hand after them on four threads beside the top's
detailed route (``signoff run signoff/spm_tile.toml --release --out
build/so_tile_release`` and, with the shift workload's settings of ``make
tile-signoff-shift``, ``--out build/so_tile_release_shift``), 05:22 to 05:51:

.. code-block:: text

   SIGNOFF PASS spm_tile-func: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS spm_tile-shift: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow's own timing)
   * - synthesis
     - 17 s
     - 2,255.2 um2 of cells (2,252.8 in closing run 1)
   * - floorplan, placement
     - 18 s, 104 s
     - 16,258 cells, 2,739.6 um2, 4,369 flops, 1,989 buffers; setup +13.6 ps at SS
   * - clock tree
     - 257 s
     - core_clk skew 67.2 ps at SS after the padding; 1,244 hold buffers
       (4.04%)
   * - global route
     - 329 s
     - overflow 0; setup +10.5 ps, hold +4.1 ps; core_clk skew 77.9 ps at SS,
       76.9 ps at FF; 19,504 cells, 3,162.8 um2, hold buffers 1,365 (4.40%),
       SLVT 0.8% of cells

The top's synthesis gave 2.4 um2 more than in closing run 1 from the same
files, so its later stages differ from closing run 1 from there on. Seven
more runs of ``make top-synth`` into scratch folders during this run gave
2,251.5 to 2,262.0 um2, every netlist different, also with
``YOSYS_MAX_THREADS=1`` and with address randomization off (``setarch -R``).
Dumps of the design showed it the same up to the top script's ``splitnets``,
which runs before ``synth -run fine:check``. With ``splitnets`` after that
step, as in the tile's script, three runs gave the same netlist (2,266.6
um2). That change was not made, since it changes the top's synthesis in the
middle of this run; until it is, a rebuild of the top does not repeat this
run's netlist. The tile's synthesis repeats (its figures equal closing run
1's).

Detailed routing of the top started at 05:13 on eleven threads and ended with
no violation after 104 minutes (26.4 GB): 13,339 violations after the first
pass, then 3,664, 3,027, 351, 11, 1, 1 and 0 after the 7th iteration (185
minutes on eight threads in closing run 1).

The fix stage (``eco``) started at 06:57. On the routed parasitics it read,
before any change, and then after its repair (before its own detailed
route):

.. code-block:: text

   worst slack max 34.0
   worst slack min -19.6
   eco: upsizing round 0, 118 drivers over the limits, 113 resized
   ...
   eco: 213 drivers resized for slew and capacitance
   eco: 0 cells moved to SLVT for setup
   worst slack max 34.0
   worst slack min 4.0
   eco: 116 cells added, 435 nets to route again

Its repair added 33 buffers for slew and 83 hold buffers. Its detailed route
began at 6,039 violations and ended with none; on the new extraction it read
setup +35.0 ps and hold +4.0 ps, with 59 pins still over its 300 ps slew
limit. The stage took 82 minutes (25.8 GB).

The split round (``eco_split``) started at 08:19 and placed a buffer by the
far loads of 11 nets, and one more hold buffer (12 cells, 24 nets to route
again).

.. list-table::
   :header-rows: 1

   * - After detailed routing (extracted)
     - Closing run 1
     - Closing run 2
   * - Setup at SS
     - +6.1 ps
     - +34.0 ps
   * - Hold at FF
     - -4.3 ps
     - -19.6 ps
   * - After the first fix round
     - not reached
     - setup +35.0 ps, hold +4.0 ps

The split round's detailed route began at 2,886 violations and ended with
none. The stage took 69 minutes (25.0 GB) and read setup +34.6 ps and hold
+2.9 ps on its extraction, with 40 pins still over its 300 ps slew limit.
Finish, stream and the top's views (one corner a session) took 199 s. At
the final database the flow reads core_clk skew 81.7 ps at SS and 64.1 ps at
FF, and scan_clk0 98.1 ps at SS.

Sign-off of the top (``make top-signoff`` and ``make top-signoff-shift``,
seven threads each, side by side, ``--record``) started at 09:25. Both runs
fail ``slack`` on hold in func at FF, on port paths into the crossbar's
input registers:

.. code-block:: text

   FAIL  slack        44 of 45 items passed
         fail hold/func/FF: -0.002077 ns (at least 0), seg_data[165] to u_crossbar.g_slot_in[5].word[5]_reg/D; 4 of 11486 endpoints miss, by 0.003813 ns in all

The port's hold budget is taken from the register at the mean clock
arrival, which in sign-off's run is ``u_ranking.g_best[5].data[11]_reg``
(324.6 ps at FF), with a minimum input delay of 0. The crossbar register
is clocked at 363.0 ps, 38.4 ps later, behind two clock-padding buffers of
its gated branch, and the path through the input buffer takes 46.7 ps, so
8 ps of uncertainty and 2.4 ps of hold time leave -2.1 ps. The flow's own
timing of the final database read +2.9 ps of hold, so it does not see this
path as sign-off does (not yet traced: the flow's choice of reference
register is the first candidate).

Flat timing (``make -j1 top-flat``, one extra thread beside the sign-off
runs), both netlists and SPEFs:

.. code-block:: text

   func slow setup WNS 5.0 ps, hold WNS 18.2 ps     FLAT PASS
   func fast setup WNS 188.3 ps, hold WNS 1.7 ps    FLAT PASS
   shift slow setup WNS 265.6 ps, hold WNS 19.5 ps  FLAT PASS
   shift fast hold WNS 2.1 ps                       FLAT PASS
   capture slow hold WNS 19.3 ps                    FLAT PASS
   capture fast setup WNS 584.6 ps, hold WNS 2.1 ps FLAT PASS
   FLAT PASS: three modes at both corners

The func hold miss of top run 3 (-2.9 ps into the ranking stage) is gone:
the 14 ps hold uncertainty on the ranking input registers works as meant.

Flat timing's skew and phases: core_clk 81.7 ps at SS and 61.9 ps at FF
over 28,248 registers; scan_clk0 81.7 ps in shift and 61.9 ps in capture at
FF; the shift phases of the tiles at +40.7, +35.9 and +40.4 ps from nominal
at SS. The row ``flat_timing`` is taken out of signoff/pending.

``make top-cells`` and ``make top-channels`` in the same command: tile hold
buffers 3.23% and SLVT 21.1% (as tile run 3); top 19,632 cells, 3,178.3 um2,
hold buffers 1,449 (4.65%), SLVT 1.0%; the block's hold-buffer area 3.35%
of its cell area, against 8%; channel checks 0 failures. ``make
tile-scan-chains tile-scan-shift`` (by hand, beside the top's fix stage):
4 chains of 749, 0 failures, SCAN PASS.

Why the flow did not see the port hold miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``at_mean_arrival`` picks its reference register when the constraints are
read. The flow's fix stages and finish read the constraints before the
routed parasitics, so the reference comes from arrivals without wires. A
probe session on the final database (``make top-session``, one thread)
read the same constraints in both orders:

.. code-block:: text

   constraints, then parasitics: reference u_ranking.half_score[1]...,  seg_data[165] hold +15.1 ps, worst hold +2.9 ps
   parasitics, then constraints: reference u_ranking.g_best[4]...,      seg_data[165] hold -1.8 ps,  worst hold -1.8 ps

Sign-off, which reads them after the parasitics, took
``u_ranking.g_best[5].data[11]_reg`` and read -2.1 ps. The fix is at the
cause: the fix stages and finish read the parasitics first, so that their
repair sees the budgets that sign-off sees.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

``make signoff`` ended at 10:04 with exit status 1, for the top's sign-off:

.. code-block:: text

   SIGNOFF PASS spm_tile-func: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spm_tile-shift: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL spm_top-func (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL spm_top-shift (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The top's slack by mode and corner (sign-off, ps, setup / hold):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - func
     - +34.6 / +2.8
     - +146.4 / +2.6
     - +191.8 / -2.1
   * - shift
     - +279.4 / +19.5
     - +536.0 / +8.4
     - +643.9 / +2.9
   * - capture
     - +279.4 / +19.5
     - +524.9 / +8.4
     - +615.7 / +2.9

IR drop at the typical corner: 1.00% (7.0 mV) at 220.3 mW in the
functional workload and 0.21% (1.5 mV) at 45.6 mW in shift, against 2.1%.
DRC has no violation. ``--record`` wrote the top's rows of runs/signoff.csv
from this run.

The own checks under ``make signoff`` (step 4): flat timing passes in all
six runs (as above), the cell and channel checks pass, the scan structure
check has 0 failures at both levels, the shift simulation passes through all
4 tile chains and all 38 top chains (SCAN PASS), the four-state reset
simulation passes (XCHECK PASS), and ``make top-ir-maps`` drew the four IR
pictures.

The top's ``signoff run --release`` in both workloads (``--out
build/so_top_release`` and ``build/so_top_release_shift``, seven threads
each) was started after ``make signoff`` ended and stopped at 10:25, before
a verdict, so that the fix stage could run again: with the slack miss open
it could not pass.

The fix, and the run from it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 37893a8 made the fix stages and both finish scripts read the routed
parasitics before the constraints. A rebuild of the tile's fix stage to its
views in a clone of the repository (tile database copied from this run)
then gave another tile: its fix stage moved one slew driver to SLVT instead
of two and read hold +11.0 ps instead of +12.8, and its views changed, so
the whole top would have had to be built again. Commit 86ff692 therefore
keeps the earlier order for the tile: ``flow/eco.tcl`` reads the
parasitics first only with ``ECO_SDC_AFTER_SPEF=1``, which the top's fix
stage sets, and the tile's finish script is as before. In the clone, the
tile's fix stage, finish and views then came out byte for byte the same as
this run's (the SPEF and GDS differ only in bytes that were not traced; the
views, the netlist and the databases are the same). The top's split stage
and finish read the parasitics first in any case.

A probe of the fix stage's repair on this run's routed top, with the
parasitics read first (``make top-session``, two threads, stopped before
its routing), found 105 hold endpoints instead of 93 and inserted 95 hold
buffers instead of 83; after its repair it read +32.4 ps on the
``seg_data[165]`` path. (An earlier version of this record read the probe's
equal worst slacks as the same repair; the counts of its log show
otherwise.)

``make top-eco`` at commit 86ff692 started at 10:27 on this run's routed
top (the tile's fix stage ran again in 74 s, with the same database).
It ended at 11:48 after 81 minutes with no routing violation. Its repair
resized the same 213 drivers, found 105 hold endpoints and inserted 95 hold
buffers (128 cells added, 459 nets routed again), and it read setup +35.1
ps and hold +4.0 ps on its extraction. A probe of its database with the
parasitics first (``make top-session``, one thread) takes the same
reference register as sign-off's run on the final top of this run
(``u_ranking.g_best[4]...``) and reads the ``seg_data`` port paths into the
crossbar at +4.8 ps and more: ``seg_data[165]`` now passes a hold buffer
(``hold7232``) ahead of its input buffer and reads +35.3 ps.

``make signoff`` started again at 14:15 from this database (the split
stage, finish, views, the tile's and the top's sign-off and the own
checks); the split stage read hold +4.1 ps after its repair.
The environment was restarted at about 15:00, while the split stage was
routing, and every run stopped. ``make signoff`` was started again at 15:32
(log kept outside the repository) on the saved stages: the tile's stages
were up to date, the top's fix stage (``eco.odb`` of 11:48) too, and the
split stage was the first without a database.

The resumed run
~~~~~~~~~~~~~~~

The tile's sign-off runs (four threads each, one after the other, beside
the top's split stage) gave SIGNOFF PASS again in both workloads, with the
same figures.

The split stage read setup +35.1 ps and hold +4.1 ps after its repair,
placed a buffer by the far loads of 11 nets and added one hold buffer (12
cells, 24 nets to route again). Its detailed route began at 2,870
violations and ended with none after the 4th iteration (2,217, 2,206, 19,
0); the stage took 75 minutes (25.6 GB) and read, on its extraction with
the parasitics read first, setup +34.6 ps and hold +2.8 ps. Finish, stream
and the three views took 201 s. The flow's final report:

.. code-block:: text

   setup at slow: WNS 34.6 ps, TNS 0.0 ps
   hold at fast: WNS 2.8 ps, TNS 0.0 ps
   cells 19644 (tiles, taps and fill aside), clock tree cells 1737, cell area 3179.5 um2
   hold buffers 1461, 149.1 um2, 4.69% of cell area
   threshold voltage: LVT 19455, SLVT 189 (1.0% of cells)
   core_clk  at slow: insertion 530.8 to 613.0 ps, skew 82.2 ps
   scan_clk0 at slow: insertion 660.8 to 758.9 ps, skew 98.1 ps

Sign-off of the top (``make top-signoff`` and ``make top-signoff-shift``,
seven threads each, ``--record``), 16:50 to 17:33. Every check passes
except ``slack``, and ``slack`` fails only on the pending row, since
nothing fails under it any more:

.. code-block:: text

   FAIL  slack        45 of 46 items passed, 198 s
         fail pending/hold/func/FF: nothing fails under the pending row spm_top:slack:hold/func/FF: remove the row
   SIGNOFF FAIL spm_top-func (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL spm_top-shift (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The top's slack by mode and corner (sign-off, ps, setup / hold), the same
in both workloads:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - func
     - +34.6 / +17.2
     - +145.3 / +8.3
     - +191.8 / +2.8
   * - shift
     - +281.4 / +19.4
     - +536.0 / +8.3
     - +641.0 / +2.8
   * - capture
     - +281.4 / +19.4
     - +524.7 / +8.3
     - +615.5 / +2.8

The worst hold at FF, in every mode, is a scan path inside the
configuration registers (``u_config_regs.g_slice[2].g_window[0].value[5]_reg``
to ``g_slice[6].g_window[0].value[6]_reg/SI``, +2.8 ps). The ``seg_data``
port paths into the crossbar now read +17.2 ps at SS and pass at FF; the
worst setup is ``outer_drops[0]_reg`` to
``u_config_regs.outer_count[2]_reg`` (+34.6 ps at SS). IR drop at the
typical corner: VDD 0.92% (6.44 mV) and VSS 1.00% (7.00 mV) at 220.3 mW in
the functional workload, VDD 0.20% (1.38 mV) and VSS 0.21% (1.46 mV) at
45.6 mW in shift, against 2.1%. DRC: no violation on the deck's 160 of 800
windows; the GDS holds every wire, via, pin and cell of the database.
``--record`` wrote the top's rows of runs/signoff.csv from this run.

The own checks under ``make signoff`` (step 4) all pass:

.. code-block:: text

   spm_top: 19644 cells, 3179.5 um2; hold buffers 1461 (149.1 um2), 4.69% of its cell area
   levels: spm_top 4.69%, spm_tile 3.23% (8 instances)
   pass: block hold-buffer area 3.35% of cell area, under 8%
   pass: spm_top SLVT 1.0% of cells, at most 32%
   channel checks: 0 failures
   func slow setup WNS      5.0 ps       func fast hold  WNS      2.8 ps
   shift slow setup WNS   265.6 ps       shift fast hold WNS      2.2 ps
   capture slow setup WNS 255.2 ps       capture fast hold WNS    2.2 ps
   func slow skew core_clk    82.2 ps    func fast skew core_clk    62.4 ps
   shift slow skew scan_clk0  82.2 ps    capture slow skew scan_clk0  96.5 ps
   shift slow phase u_tile1 scan_clk1 +39.8 ps, u_tile2 scan_clk2 +35.6 ps, u_tile3 scan_clk3 +39.8 ps from nominal
   shift fast phase u_tile1 scan_clk1 -2.2 ps,  u_tile2 scan_clk2 +3.5 ps,  u_tile3 scan_clk3 +10.5 ps from nominal
   FLAT PASS: three modes at both corners
   scan chains: 0 failures (spm_tile 4 chains, spm_top 38 chains)
   SCAN PASS: spm_tile, 4 chains shifted random, all-zeros and all-ones patterns
   SCAN PASS: spm_top, 38 chains shifted random, all-zeros and all-ones patterns
   XCHECK PASS

(Lines shortened and set side by side; flat timing's own lines name every
instance.) The skew of ``scan_clk0`` in capture at SS, 96.5 ps through the
hierarchy, passes the 100 ps limit by 3.5 ps: in capture every tile is on
``scan_clk0``, whose branches into tiles 1 to 3 and 5 to 7 pass the phase
muxes, and tile 3's registers are clocked up to 757.3 ps against the top's
first at 660.8 ps. It read 96.4 ps in the first pass of this run, which
this record did not list; it has less than the 10 ps of margin that the
closure issue asks for, and stands as an open weakness. Top run 3 read
64.7 ps there.

``make signoff`` ended at 17:34 with exit status 1, for the top's
sign-off on the pending row. The row was removed from signoff/pending,
and the top's two sign-off runs were run again on the same databases
(``make -k -j2 top-signoff top-signoff-shift``, seven threads each,
``--record``).

Sign-off again without the pending row, 17:34 to 18:07:

.. code-block:: text

   SIGNOFF PASS spm_top-func: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS spm_top-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with the same figures as above; ``--record`` left runs/signoff.csv as the
first runs of the resumed run had written it. Both levels are signed off
in both workloads on the databases of this run.

The top's release bars, run by hand after that on the same databases,
seven threads each, side by side (``signoff run signoff/spm_top.toml -D
tile_views=build/spm_tile/views -D tile_gds=build/spm_tile/final/spm_tile.gds
--release --out build/so_top_release`` and, with the shift workload's
settings of ``make top-signoff-shift``, ``--out
build/so_top_release_shift``), 18:07 to 18:41:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spm_top-func: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS spm_top-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With the tile's release bars from the first pass of this run (the same tile
databases), ``signoff run --release`` passes at both levels in both
workloads. ``make top-phase-slack`` then wrote the table of the stagger
note from ``build/so_top_full``, and ``make handoff`` the hand-off views
(runs/handoff-2.rst). This is release 1.0 (doc/release.rst).
