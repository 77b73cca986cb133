Closing run 1: make signoff from an empty build folder
======================================================

This run is the closure issue's ``make signoff`` from committed files on an
empty ``build/`` (the machine of the earlier runs had been replaced, so
nothing was left of them). Thread counts are pinned: four for the tile up to
placement, eight for the tile's back end and every stage of the top, four
for each of the tile's sign-off runs (one after the other, beside the top's
flow) and six for each of the top's (side by side).

Starts
------

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Commit
     - What ran
   * - 2026-12-23 21:18
     - dfb9ac2
     - ``make tile-views`` on the empty folder: synthesis to clock tree, then
       stopped during global routing so that ``make signoff`` could take over
   * - 21:27
     - dfb9ac2
     - ``make top-synth`` beside it (the top's synthesis does not read the
       tile's views, and its files are the same in every later commit)
   * - 21:31
     - ce02ada
     - ``make signoff``; the tile's stages up to the clock tree were up to date
       (the tile's files are the same in both commits), so it began with the
       tile's global route
   * - 23:40
     - 3255364
     - ``make signoff`` again. Under ``-j2`` the tile's two sign-off runs had
       taken both job slots and the top waited; they now run one after the
       other. The tile's sign-off runs began anew.
   * - 23:52
     - aacae73
     - ``make signoff`` again. The top's clock stage stopped in the padding of
       the register groups (``[ERROR RSZ-0086] metersToDbu(-4.1999999893960196e-08)
       cannot convert negative distances``): a delay buffer was placed at the
       lower-left corner of its sink cell, which lay on the core's edge. It now
       goes to the cell's centre, kept 1 um inside the core.

No stage's inputs changed after the stage ran, so every database in the
folder comes from the flow of commit aacae73. Later commits change only the
own checks' scripts and the documents.

Changes made for this run (commit ce02ada)
------------------------------------------

* Hold into the ranking input registers. In top run 3 sign-off, which sees
  the tiles through their timing views, read its worst hold (+0.3 ps at FF)
  on tile 7's ``match`` outputs into the ranking stage, and flat timing read
  -2.9 ps on another path of that group (from the tile's register
  ``g_rank[3].u_rank.match_10[9]`` into ``u_ranking.slice_score[7][22]``). The flat reading lies 3
  to 7 ps under the view's there, more than the top's hold margin of 4 ps.
  The flow's constraints now give the clock pins of
  the 336 ranking input registers 14 ps of hold uncertainty instead of 8, so
  that repair leaves 6 ps more on those paths. Sign-off's mode constraints
  are unchanged.
* Thread counts of the top: eight for every stage (four before, six for
  detailed routing and the fix stages).
* ``make signoff`` runs the tile's sign-off runs beside the top's flow and
  the top's two side by side, each with ``--record``.

Tile
----

The tile is the same as tile run 3. Its flow has changed since then only by
a rewrite of the fix script's shared part, which gives the tile the same
moves (the same 58 cells to SLVT), and its sign-off figures equal run 3's (``--record`` left the tile's rows
of runs/signoff.csv as they were).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis to placement
     - 426 s
     -
   * - clock tree
     - 179 s
     -
   * - global route
     - 534 s
     -
   * - detailed route
     - 108.5 min (12.9 GB)
     - 0 violations after the 6th iteration (53 minutes in tile run 3, on the
       earlier machine)
   * - fix on the routed database
     - 114 s
     - 6 paths under the 3 ps setup margin, 58 cells moved to SLVT, no net
       routed again
   * - finish, stream, views (one corner a session)
     - 198 s
     -

Sign-off (``make tile-signoff`` and ``make tile-signoff-shift`` under ``make
signoff``, four threads each, ``--record``):

.. code-block:: text

   SIGNOFF PASS spm_tile-func: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spm_tile-shift: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   setup +3.2 ps (SS), hold +13.8 / +12.0 / +12.6 ps (SS / TT / FF) in every mode
   IR 0.19% at 25.57 mW (functional), 0.04% at 5.30 mW (shift), against 0.3%

The release bars, run by hand beside the top's flow on three threads
(``signoff run signoff/spm_tile.toml --release``, ``--out
build/so_tile_release`` and, with the shift variant's settings,
``build/so_tile_release_shift``):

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
     - 33 s
     - 2,252.8 um2 of cells
   * - floorplan, placement
     - 27 s, 144 s
     - 16,271 cells, 2,791.9 um2, 4,369 flops; setup +16.5 ps at SS
   * - clock tree
     - 424 s
     - core_clk skew 109.5 ps from the tree builder, 68.4 ps after the padding;
       1,197 hold buffers (3.86%); hold +4.0 ps at FF
   * - global route
     - 571 s
     - overflow 0 on every layer; setup +10.4 ps, hold +4.0 ps; core_clk
       skew 71.9 ps at SS, 59.7 ps at FF; 19,173 cells, 3,179.1 um2, hold
       buffers 4.06%; 22 pins over 320 ps of slew (below)

At global route the 22 pins over the slew limit are the scan-enable pins of
configuration registers and of the two clock gates of ``u_config_regs``, up
to 398 ps. The last net of that scan-enable tree, ``wire6505`` (BUFx8), has 22
loads and 49 fF, and on the placement estimate its far loads see 310 ps with
102 ps of wire delay: the slew there comes from the wire, spread over the
slices' registers, not from the driver. repair_design after global route
left them, as in top run 3; the fix stages on the routed database take them.

``make top-check`` on this placement (two threads, beside the run) finds 0
failures: the west strip 32.4 um, the east 16.4 um, south and north 15.1 um,
channels of 4.320 um and gaps of 4.212 um, 898 ports on their edges, and the
top's six chains at 723, 718, 715, 727, 740 and 746 flops against the tiles'
749, each in phase group 0.

Detailed routing of the top started at 00:08 on eight threads and ended with
no violation after 185 minutes (23.1 GB). Its first pass left 12,675
violations, and the optimization iterations 3,289, then 205 after the third
and none after the fifth. In top run 3 it took 86 minutes on six threads of
the earlier machine.

The fix stage started at 03:18. On the routed parasitics it read, before any
change, and then after its repair (before its own detailed route):

.. code-block:: text

   worst slack max 6.1
   worst slack min -4.3
   eco: upsizing round 0, 88 drivers over the limits, 86 resized
   eco: 161 drivers resized for slew and capacitance
   eco: 0 cells moved to SLVT for setup
   worst slack max 6.1
   worst slack min 4.1
   eco: 95 cells added, 344 nets to route again

.. list-table::
   :header-rows: 1

   * - After detailed routing (extracted)
     - Top run 3
     - Closing run 1
   * - Setup at SS
     - -0.6 ps
     - +6.1 ps
   * - Hold at FF
     - -13.4 ps
     - -4.3 ps
   * - Pins over the fix stage's 300 ps slew limit
     - about 125 drivers
     - 47 pins

The fix stage's detailed route was still running when this record was last
brought up to date (03:36).

Open
----

* The end of the first fix round, the second round, the
  finish, stream and views, the top's sign-off in both workloads, the own
  checks and ``make handoff`` have not run yet. ``make signoff`` at the same
  commit goes on from the first stage that has no database.
* The figures of the stagger note, the integration notes and the README
  still come from tile run 3 and top run 3 until this run ends.
* On this machine a ``make signoff`` from an empty folder takes longer than
  one working session (the tile's detailed route took 108 minutes against
  53 in tile run 3), so this run goes on from its saved stages.
