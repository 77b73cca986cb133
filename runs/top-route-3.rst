Top, third run: new grid, chain order and port buffers on tile run 3
====================================================================

The third top run rebuilt the top from synthesis on tile run 3's views as
they stood before the tile's last fix stage ran (commit 8d8446a, after the
top's floorplan). That stage moved cells to SLVT only, so the tile's LEF and
ports are the same and only its Liberty changed. Sign-off and flat timing
read the final views. The run used ``make top-gds`` with four threads, and
six for detailed routing and the fix stage. It carries every change since the first routed top: synthesis
buffers removed before placement, every port buffered at its pin with delay
cells on the segment inputs, chains ordered by placement and clock net,
leaves of at most 25 um and each tile padded at its clock pin, rows cut
clear of the tiles and the new power grid (doc/spec.rst, Power).

Trials
------

Two trials ran to global route first, on provisional tile views written from
the tile's clock-tree stage (``build/trial2`` with the earlier grid,
``build/trial3`` with the new one). Such views carry the tree's estimated
insertion (174 to 246 ps here, 212 to 256 ps in the routed tile), so their
figures decided the changes but are not sign-off figures. A trial placement on
views from the scan stage, without a tree, read -102 ps into the tiles' reset
pins, because such a view gives rst_n a setup time of 698 ps; that trial was
not used.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Top run 1
     - Trial 2 (old grid)
     - Trial 3 (new grid)
     - Run 3
   * - Setup at SS
     - 
     - +9.5 ps
     - +10.8 ps
     - +10.1 ps
   * - Hold at FF
     - 
     - +4.0 ps
     - +3.7 ps
     - +3.9 ps
   * - Hold buffers, share of the top's cell area
     - 8.72% (routed)
     - 3.20%
     - 4.02%
     - 4.74%
   * - Scan-input delay cells
     - 1,037
     - 0
     - 
     - 0
   * - core_clk skew at SS (tile insertion included)
     - 99.3 ps (sign-off)
     - 81.8 ps
     - 71.1 ps
     - 72.3 ps
   * - Overflow
     - 0
     - 0
     - 0
     - 0
   * - M5 / M6 use
     - 
     - 11.1% / 10.2%
     - 10.3% / 11.0%
     - 12.2% / 11.3%

The new grid takes 18% of M5 and about a third of M6 in the strips and the
channel, and global routing still had no overflow on any layer, so it
stayed. The top's chains came out at 712 to 749 flops against the tile's 749,
so all 38 chains lie within 5% of each other (``make top-check``: 0 failures
on the trial placement; with the tile's chain report missing it fails).

Run 3
-----

Placement took 72 s, the tree 190 s, global route 308 s and detailed routing
86 minutes (21.7 GB). Detailed routing ended with no violation. On its
extracted parasitics setup read -0.6 ps and hold -13.4 ps, and the fix stage
added 198 cells and routed 410 nets again.

At global route the scan_en SE pins of the configuration registers had up to
423 ps of slew against 320 ps at SS, which the repair after global route did
not reduce. They are left to the fix stage, whose
limit is 300 ps.

The fix stage took 88 minutes. Its detailed route started at 7,481
violations (1,777 metal spacing on M1 and 884 on M2, near pins) and reached
none. The tile's fix had met the same M1 and M2 spacing violations, between
clock root nets with the double-spacing rule and the supply rails, once
rerouted nets of its own came into play; which nets the top's 410 include is
not read yet. After the stage, on its own extraction (flow report, not
sign-off):

.. code-block:: text

   setup at slow: WNS -42.2 ps, TNS -49.5 ps
   hold at fast: WNS 2.1 ps, TNS 0.0 ps
   cells 19600 (tiles, taps and fill aside), clock tree cells 1508, cell area 3221.7 um2
   hold buffers 1551, 158.3 um2, 4.91% of cell area
   core_clk  at slow: insertion 509.0 to 575.8 ps, skew 66.7 ps

Setup went from -0.6 ps before the stage to -42.2 ps after it, so the
rerouted nets are slower than before; the paths are not read yet, and 66
pins are still listed over the slew limit in the flow's report. Finish and
the stream ran (build/spm_top/final/spm_top.gds). The sign-off of this run was
started at the end of the session and its result is not recorded here.

Open
----

* The fix stage's setup loss and the remaining slew pins: read the paths and
  the rerouted nets, then either lock the clock tree's FIRM cells in the
  stage's legalization or fix the top by swaps where it can.
* Sign-off of both workloads, flat timing, the block's hold-buffer share and
  the IR maps on this run.

Sign-off, partial
-----------------

The functional sign-off of run 3 (``signoff run signoff/spm_top.toml ...
--out build/so_top_full -j 8``) had reached these checks at the end of the
session, with ir, drc, mutants, levels and record still running:

.. code-block:: text

   PASS lock placement size structure design grid macros crossings equiv parasitics corners
        power bench lvs coverage constrained exceptions sdc gatesim
   fail setup/func/SS: -0.042176 ns, u_ranking.half_score[1][18]_reg/QN to
        u_ranking.g_best[3].data[24]_reg/D; 3 of 11993 endpoints miss
   fail slew/func/SS: 57 pins over; worst wire6789/Y 0.6303 ns (at most 0.32)
   fail capacitance/func/SS: 9 pins over; worst wire6789/Y 32.29 fF (at most 23.04)
   nothing fails under the pending rows spm_top:rtl, spm_top:clocks, spm_top:routing

So the rtl check (class 9), the clock slew (class 6) and the 8 routing shorts
(class 1, rails clear of the tiles) are closed on this run, and hold passes
in every mode. Setup and the slew of the fix stage's new ``wire`` buffers
remain.

Fix stage, second try
---------------------

The paths of the -42.2 ps showed the cause: repair_design had put a delay
cell on a 95 um net, since the stage had freed the HB cells for hold before
it ran, and new nets carry no parasitics until routed (EST-0027), so it saw
no wire behind the cell.

.. code-block:: text

   u_ranking.half_score[1][18]_reg/QN (SDFHx1)   0.6755
   wire6885/Y (HB1xp67_ASAP7_75t_L)  20.3 fF  slew 0.3967  +0.1533  0.8287

The 64 pins over 320 ps before the stage were mostly long nets from the
configuration registers to the upper tiles' ``win_cfg`` and from the crossbar
to ``seg_in``. On the routed parasitics the first of them read 405.9 ps where
the placement estimate of the same net reads 191 ps: that net has 60 fF of
wire over 170 um, twice the platform's 0.173 fF/um. Over 2,580 two-pin nets
longer than 30 um the extraction gives 0.19 fF/um at the median, with 55% of
it coupling.

The stage (commit e11932d and the next) now upsizes the drivers of pins over
the limit first, judged on their routed parasitics, which stay valid since
their wires stay. repair_design buffers what is left with the delay cells
still barred, hold repair follows with them, and setup is repaired last by
SLVT swaps only. A margin of 20% on the buffering found 288 nets against 43
without it, so it was dropped after one start.

The long nets whose loads were still over the limit after the stage were
given a second round (``flow/eco_split.tcl``, stage eco_split): one BUFx4f
halfway to a single load or a BUFx8 at the centre of several, placed from
the layout rather than by repair_design, then hold again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fix stage, first try
     - Second try
   * - Drivers upsized / buffers / hold buffers
     - 32 / 136 / 62
     - 249 / 43 / 61
   * - Cells added, nets routed again
     - 198, 410
     - 104, 413
   * - Detailed route violations, first iteration to last
     - 7,481 to 0
     - 6,686 to 0
   * - Stage time
     - 88 min
     - 113 min
   * - Setup at SS, flow / sign-off
     - -42.2 / -42.2 ps
     - +22.1 / +22.1 ps
   * - Hold at FF, flow / sign-off
     - +2.1 ps / pass
     - -0.4 / -0.38 ps (one scan endpoint)
   * - Pins over 320 ps at SS (sign-off)
     - 57
     - 15
   * - Pins over the capacitance limit (sign-off)
     - 9
     - 0

The sign-off of the second try (``make top-signoff``) passed every check
but slack (the one hold endpoint), electrical (15 slew pins: the scan-enable
net of the configuration registers and ``win_cfg`` nets of tiles 5 to 7)
and record. IR read 0.92% on VDD and 1.00% on VSS against 2.1% at 220.1 mW
(worst at tile 6), DRC passed on its 160 windows in 56 minutes and the
mutants passed, so the pending row for IR went.

Second fix round and the closing figures
----------------------------------------

The split round (stage eco_split, 99 minutes, 22.5 GB at six threads) placed
18 buffers and 29 hold buffers, 47 cells in all, and routed 94 nets again.
Detailed routing began at 3,617 violations after its second iteration and
ended at none. On its own extraction the flow reads setup +22.0 ps and hold
+0.3 ps, with one pin at 330 ps (``u_tile5/win_cfg[10]``) against 300 ps.

Own checks on this database:

.. code-block:: text

   FLAT FAIL: hold slack -2.9 ps in func at fast
     u_tile7/g_rank[3].u_rank.match_10[9]_reg/QN (SDFHx1, SLVT) to u_ranking.slice_score[7][22]_reg/D
     launch clock 312.4 ps, capture clock 386.8 ps
   func slow setup WNS 5.0 ps; shift and capture pass at both corners (hold +4.2 / +3.3 ps at fast)
   core_clk skew 63.0 ps (slow), 50.4 ps (fast); scan_clk0 64.3 ps in shift, 64.7 ps in capture (slow)
   phases at slow +42.3, +19.1, +13.7 ps from nominal; at fast -3.2, -11.2, -7.8 ps
   block hold-buffer area 3.38% of cell area, under 8% (tile 3.23%, top 5.00%)
   SLVT share of cells: tile 21.1%, top 1.2%, at most 32%
   SCAN PASS: spm_tile, 4 chains; SCAN PASS: spm_top, 38 chains (716 to 749 flops)
   top's own chains 32 to 37: 724, 735, 717, 739, 738 and 716 flops
   channels: 0 failures; XCHECK PASS

The one flat miss is a tile output into a ranking register that its clock
reaches 74 ps later. The top's hold repair sees the tile through its
Liberty view and left 4 ps there, while flat timing reads the path 2.9 ps
short of zero. Flat timing reads such paths 4 to 6 ps worse than the view
does, which is more than the top's hold margin of 4 ps. A larger hold margin
at the top on paths from tile outputs is the fix to try next.

Sign-off of both workloads (``signoff run signoff/spm_top.toml ... --record``,
five threads each, 54 minutes side by side):

.. code-block:: text

   SIGNOFF PASS spm_top-func: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS spm_top-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup_slack_ns=0.022036 hold_slack_ns=0.000307 power_mw=220.09 (func), 45.59 (shift)
   ir: VDD 0.92% / VSS 1.00% func, 0.19% / 0.21% shift (against 2.1%)

The pending rows for the top's slack, electrical and record were taken out
before this run, and that for the block's hold-buffer share after the own
check passed. Flat timing stays pending. ``signoff run --release`` has not
been run at the top.
