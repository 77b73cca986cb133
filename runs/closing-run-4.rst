Closing run 4: the scan clocks on the south edge and the workloads' power windows
================================================================================

The machine had been replaced, so ``build/`` was empty. This run builds
both levels from committed files for the two changes of design review
findings 35 and 36: each workload's power is taken over its defining
activity alone, and the four scan clock pins stand on the south edge. It
was started at 2026-12-25 13:11 UTC as ``make tile-views`` from commit
886fe6e and went on as ``make signoff`` from commit e9258db at 14:59, on the
saved stages. It is therefore not one uninterrupted ``make signoff``.

This machine is slower than closing run 2's (Intel Xeon at 2.0 GHz): the
tile's detailed route took 75 minutes against 40, with the same violations
after each iteration.

Commits while the tile was built, and what they did to its stages:

* 3384f1b, power windows: benches and sign-off configurations only.
* 8cbf712, the fix stages run through ``flow/fix_stage.sh``: the tile's fix
  stage was stamped anew and ran again, and wrote a database byte for byte
  equal to the one before (MD5 534c26ba), so finish, stream and views did
  not run again.
* 17997df and 9874ed0, the floorplan check's pin rule and the top's pins;
  e9258db, the top's detailed route and fix stages on fourteen threads and
  the tile's sign-off runs beside them on one.

Tile
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow's own timing)
   * - synthesis, floorplan to placement
     - 143 s, 346 s (placement 231 s)
     -
   * - clock tree, global route
     - 126 s, 363 s
     -
   * - detailed route
     - 75.1 min (14.4 GB)
     - 12,056 violations after the first pass, then 2,368, 1,793, 42, 5, 5
       and 0, as in closing runs 2 and 3
   * - fix on the routed database, finish, stream, views
     - 102 s, 69 s, 8 s, 93 s
     - setup -11.3 ps before, 58 cells moved to SLVT; setup +3.2 ps, hold
       +12.8 ps; no net routed again

The tile's figures equal closing run 2's.

Power window, tried on the tile's final netlist before its sign-off
(``signoff run signoff/spm_tile.toml`` with the shift variant's settings,
``--only power``):

.. code-block:: text

   note: activity is counted from 517.5 to 2017.5 ns of the run's 3532.5
   figures: power_mw=5.8858

Top
---

The top's synthesis gave 2,266.6 um2 of cells, as in closing run 3.

The floorplan check with the new pin rule (commit 17997df) was run on the
top's floorplan with the pins as they stood (``make top-check
TOP_CHECK_ODB=build/spm_top/floorplan.odb``) and failed on the four scan
clocks:

.. code-block:: text

   FAIL: 898 ports on their edges {scan_clk0 (west, wanted south)} {scan_clk1 (west, wanted south)} {scan_clk2 (west, wanted south)} {scan_clk3 (west, wanted south)}

The chain checks of that run failed too, because the chains are stitched
only at placement. With the pins moved (commit 9874ed0) the pin rule passes
on the floorplan (``pass: 898 ports on their edges``), with ``scan_clk0`` to
``scan_clk3`` at x = 209.196, 209.724, 210.204 and 210.732 um on the south
edge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow's own timing)
   * - floorplan, placement
     - 19 s, 136 s
     - 16,301 cells, 2,745.6 um2, 4,369 flops, 1,949 buffers; setup +10.4 ps
       at SS, as in closing run 3
   * - clock tree
     - 344 s
     - core_clk skew 67.3 ps at SS after the padding, 1,179 hold buffers
       (3.84%), as in closing run 3. The tree builder skips ``scan_clk1`` to
       ``scan_clk3``, each with one sink (its phase mux), and builds one for
       ``scan_clk0`` (six sinks). Phases 1 to 3 reach their tiles -7.5,
       -2.1 and -11.4 ps from ``scan_clk0`` at tiles 0 and 4 at SS, and
       +3.4, +2.1 and +8.6 ps at FF; ``scan_clk0`` skew 70.2 ps at SS
   * - global route
     - 542 s
     - overflow 0; setup -11.3 ps (TNS -119.8 ps), hold +4.0 ps; core_clk
       skew 77.9 ps at SS; ``scan_clk0`` 68.6 ps; 19,508 cells, 3,166.7 um2,
       hold buffers 1,345 (4.33%), SLVT 0.6% of cells

The placement and the clock tree repeat closing run 3's figures: the
placer and the tree builder's core tree do not see the scan clock pins,
which reach only the muxes that the floorplan places. From global route on
the run differs. Its 13 setup misses are all from ``inner_drops[0]_reg`` to
``u_config_regs.inner_count[*]_reg``: the launching register is clocked at
658.0 ps and the counter's registers at 578.4 ps, so the path loses 80 ps
to skew. Overflow is 0 and the miss is 1.2% of the period. Detailed
routing moved setup by +23.5 ps in closing run 2 and by -46.6 ps in closing
run 3, whose fix stage then took it from -35.6 to +9.3 ps, so the run went
on to detailed routing.

Tile sign-off
-------------

``make signoff`` ran the tile's two sign-offs one after the other on one
thread each, beside the top's flow, with ``--record``: the functional one
14:59 to 16:39, the shift one 16:39 to 18:00.

.. code-block:: text

   SIGNOFF PASS spm_tile-func: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spm_tile-shift: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Workload
     - Power window (ns)
     - Power
     - Drop VDD / VSS
     - Closing run 2 (whole test)
   * - functional
     - 8.94 to 1,885.29 of 1,885.29
     - 25.64 mW
     - 0.19% / 0.19% (1.31 / 1.36 mV)
     - 25.57 mW, 0.19% / 0.19%
   * - shift
     - 517.5 to 2,017.5 of 3,532.5
     - 5.89 mW
     - 0.04% / 0.04% (0.26 / 0.28 mV)
     - 5.30 mW, 0.04% / 0.04%

Setup +3.2 ps at SS and hold +12.0 ps (TT) in every mode, as in closing run
2. The shift workload's power on the shift loop alone is 11% above the
figure over the whole test; the drop stays far under the tile's 0.3%. In
runs/signoff.csv the ``bench_power_from_ns`` and ``bench_power_to_ns``
figures come from the bench's runs at the core period, not from the power
run, whose window is the one in the table.

Top detailed route and fix stage
--------------------------------

Detailed routing took 158 minutes on fourteen threads (27.3 GB) and ended
with no violation: 12,987 violations after the first pass, then 3,521,
2,525, 213, 7, 1, 1 and 0 after the 7th iteration.

On the routed parasitics the fix stage read setup +9.7 ps and hold -15.5 ps
before its repair (closing run 2: +34.0 and -19.6 ps; closing run 3: -35.6
and -6.1 ps). It resized 236 drivers for slew and capacitance, moved no cell
to SLVT for setup, and read setup +9.7 ps and hold +4.0 ps after the repair,
with 119 cells added and 463 nets to be routed again.

The fix stage's detailed route began at 6,138 violations after its first
pass and 3,654 after the next, and in the third iteration stopped on
DRT-1231 on the same pin as in closing run 3:

.. code-block:: text

   [ERROR DRT-1231] Pin u_field_delay.g_stage\[4\].g_inner\[3\].fields\[17\]_reg/D does not have access point
   Error: eco.tcl, 243 eco: detailed route failed: DRT-1231
   fix_stage: the eco route stopped on a pin without an access point:
   Pin u_field_delay.g_stage\[4\].g_inner\[3\].fields\[17\]_reg/D does not have access point
   fix_stage: routing build/spm_top/eco_repaired.odb again from its guides in a new session
   eco reroute: wires of 22386 nets taken out, routing every net from its guides

So the stop is not chance: two runs with the same placement and different
repairs lose that D pin's access point in the same router iteration. The
fallback of commit 8cbf712 took over as meant: a new session read the
repaired database, took out the wires of 22,386 nets, placed the fill and
started a full detailed route from the guides at 19:30. That route takes
about as long as the stage's first detailed route (158 minutes here), so
it could not end before the session did, and the run ends there. The
repaired database (``eco_repaired.odb``) and the stage's stamp are saved in
the build folder.

A read of ``eco_repaired.odb`` (the database before that route) finds the
flop, an SDFHx1 in R0, at x = 383.886 um and y = 121.5 um, 6.8 um from the
die's east edge. Its east side abuts a clock buffer of the tree
(``clkbuf_1_1__f_u_field_delay.g_stage[5].g_inner[3].gated_clk``, BUFx12,
held FIRM), and its D pin's preferred access point lies 0.315 um into the
cell. Its SE pin is on ``net3730``, the scan-enable branch named in closing
run 3. Why the router loses the D pin's access point in its third
iteration was not found in this session.

Early reading through the hierarchy, before the fix stages
-----------------------------------------------------------

To see the new scan clock pins' effect before the run ends, the own flat
timing check (``make -j1 -k top-flat`` with ``CHECK_TOP_NETLIST`` and
``CHECK_TOP_SPEF`` set) ran on a netlist written from the top's
``droute.odb`` and on ``droute.spef``, with the tile's final netlist and
SPEF, into a folder outside the build. This is the routed top before its
fix stages, so hold is not yet repaired there; the flow's own reading of
hold at FF at that point was -15.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fix stages, closing run 4
     - Release 1.0 (closing run 2, final)
   * - core_clk skew, SS / FF
     - 74.8 / 65.7 ps
     - 82.2 / 62.4 ps
   * - scan_clk0 skew at SS, shift / capture
     - 73.9 / 73.9 ps
     - 82.2 / 96.5 ps
   * - phase offsets of phases 1 to 3 from nominal, SS
     - +41.2, +21.5, +23.0 ps
     - +39.8, +35.6, +39.8 ps
   * - phase offsets of phases 1 to 3 from nominal, FF
     - +27.0, +11.6, +15.4 ps
     - -2.2, +3.5, +10.5 ps
   * - setup, func SS
     - +5.0 ps
     - +5.0 ps
   * - hold, worst, FF
     - -12.8 ps (shift and capture; func -1.5 ps)
     - +1.7 ps (func), +2.1 ps (shift and capture)

With the scan clocks entering from the south by the core mux, the skew of
``scan_clk0`` in capture reads 73.9 ps against the limit of 100 ps, where
the release read 96.5 ps, and the phase offsets stay within 42 ps of
nominal. The worst hold misses at FF are from tile 4's ranking registers
to the top's ranking stage (``u_tile4/g_rank[5].u_rank.match_10[5]_reg`` to
``u_ranking.slice_score[4][30]_reg``, -12.8 ps, and -7.4 ps on a second
bit) and three paths in the crossbar and the configuration registers
(-1.5 to -0.1 ps). Whether the fix stages' hold repair, which times the
tiles by their views, clears them is for the final flat run to show.
