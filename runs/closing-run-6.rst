Closing run 6: the top's second fix stage, a last swap stage, and sign-off with the new pins and power windows
==============================================================================================================

This run goes on from the saved stages of closing runs 4 and 5 in the same
build folder (``build/`` links to ``/var/cache/spm-build``). It was started
at 2026-12-26 02:48 UTC as ``make signoff`` from commit 4a9b63c (its stage
inputs are those of commit a486547). The machine is closing run 4's (Intel
Xeon at 2.0 GHz, 15 cores, 47 GB).

Tile
----

``make signoff`` wrote the tile's views again (about two minutes) and ran
its two sign-offs one after the other on one thread each, beside the top's
second fix stage, with ``--record``:

.. code-block:: text

   SIGNOFF PASS spm_tile-func: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spm_tile-shift: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile's databases are closing run 4's (``final/spm_tile.odb`` MD5
534c26ba), and its figures are closing run 4's: setup +3.2 ps, hold +12.6 ps
at FF; 25.64 mW and 0.19% in the functional workload, 5.89 mW and 0.04% in
shift (power from 517.5 to 2017.5 ns of the 3,532.5 ns shift run).

Top, second fix stage
---------------------

The stage ran with the setting of commit a486547 (``ECO_ROUTE_FROM_GUIDES``
names ``eco_split``). Its repair was closing run 5's: setup +6.8 ps and hold
+2.9 ps before it, 23 nets split, 3 hold buffers, +6.8 / +4.0 ps after it,
26 cells added. It then wrote its repaired database, and
``flow/fix_stage.sh`` routed every net of it from the guides in a new
session (wires of 22,823 nets taken out, fill placed first):

.. code-block:: text

   violations after each pass: 12,832  3,386  2,391  161  12  1  1  0
   eco_split: 11212.91 s elapsed, 28264720 kB peak

The route ended with no violation after its eighth pass. The stage took
187 minutes (28.3 GB peak). On its own extraction it read setup +8.4 ps and
hold +1.0 ps, and its electrical report after the route listed one pin over
the slew limit, ``place3048/A`` at 323.55 ps against 320.

First top sign-off
------------------

``make signoff`` then ran finish, the stream and the views (about five
minutes), and the top's two sign-offs side by side (seven threads each).
Both failed the same two items, and every other check that had ended by
then passed, slack among them (45 of 45 items in each workload):

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 1 pins over; worst place3048/A 0.3235 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst place3048/A 0.3235 ns (at most 0.32)
           fail slew/capture/SS: 1 pins over; worst place3048/A 0.3235 ns (at most 0.32)
   FAIL  clocks       17 of 18 items passed
           fail port_skew/func/SS/core_clk: 0.047639 ns (at most 0.04705), u_config_regs.g_slice[7].g_window[1].value[16]_reg/CLK at 0.6016, mean 0.554; 1 of 735 port registers over

The sign-offs were stopped at 06:44 by their process ids, during their rule
deck runs, since the database had to change.

Causes, read in OpenROAD on sign-off's own database, parasitics and
constraints (SS, functional mode):

* ``place3048/A`` is one of three loads of ``net3049``, which the buffer
  ``place3049`` (BUFx2, LVT) drives: 38 fF over about 90 um, from y = 13 to
  y = 102 um. Its slew is 253 ps at the driver and 323.5 ps at the far load.
  The path through it (window register to tile 6's ``win_cfg``) has 556 ps
  of setup slack.
* The late register is one of ten on the leaf ``clkbuf_2_3__f`` of the
  gated clock of slice 7, window 1, which hangs below two delay buffers that
  the tree builder inserted (``clock_delay_814916`` and
  ``clock_delay_4625297``, BUFx4, LVT).

Both fixes keep every wire: the buffer and the second delay buffer take
their SLVT twins, which have the same size and pins. In the same session
with the swaps made, the far-end slew read 296.6 ps and the ten registers'
clock arrived 4.2 ps earlier.

Top, last fix stage
-------------------

Commit 0cabfe3 adds that fix as a stage of the flow: ``flow/eco_vt.tcl``
applies the swaps listed in ``flow/spm_top_eco_vt.txt`` to
``eco_split.odb``, with each swap's reason. It checks that each listed
instance has the listed master and that the new master keeps size and pins,
times the result on the input's parasitics, and stops if any pin is still
over its slew or capacitance limit. Finish now reads ``eco_vt.odb``.

.. code-block:: text

   eco_vt: place3049 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL (slew/SS/place3048/A); output slew at SS 252.9 -> 217.7 ps
   eco_vt: clock_delay_4625297 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL (port_skew/func/SS/core_clk); output slew at SS 13.2 -> 12.4 ps
   eco_vt: 2 cells swapped, no wire changed

The flow's slack stays at +8.4 / +1.0 ps. Run with an empty list on the same
database (outside the build folder), the stage fails as it should:

.. code-block:: text

   place3048/A                           320.00  323.55   -3.55 (VIOLATED)
   Error: eco_vt.tcl, 76 eco_vt: pins over their slew or capacitance limit remain

The swap list names instances of this layout. A rebuild that gives other
instance names stops at this stage with the missing name, and its list
must then be made again from that rebuild's sign-off.

Slip during this step: a command built from ``make -n`` output to run the
failing test picked the top's synthesis line by mistake. Yosys stopped at
once for want of its environment and wrote nothing but its log, so
``build/spm_top/logs/synth.log`` of closing run 4 was overwritten; the
netlist and every database are unchanged (their dates and the stage stamps
show it).

Top sign-off on the last fix stage
----------------------------------

With ``make signoff`` stopped, the rest ran as its own make targets, in the
order that ``make signoff`` runs them: ``make -k top-views`` (finish from
``eco_vt.odb``, stream, views; about six minutes), then ``make -k -j2
top-signoff top-signoff-shift`` (seven threads each, with ``--record``,
started at 06:51), then the own checks. The tile's sign-offs were not run
again, since its databases had not changed.

.. code-block:: text

   SIGNOFF PASS spm_top-func: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS spm_top-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both ended at 08:02, about 71 minutes after they started; the rule deck on
its 160 windows took most of the last hour. ``runs/signoff.csv`` holds the
recorded figures: setup 0.008416 ns and hold 0.00301 ns in both workloads,
225.487 and 53.5069 mW, 14,871 cells after synthesis (closing run 4's
synthesis; release 1.0 had 14,768), cell area 3,184.46 um2. The mutant
check passes with the two survivors 9 and 106 that runs/mutants.rst
already lists.

Sign-off's slack, in ps (worst over the mode's endpoints; setup at SS, hold
at each corner), from its per-corner timing tables:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +8.4
     - +8.8
     - +9.8
     - +4.0
   * - shift
     - +302.8
     - +8.8
     - +9.8
     - +3.0
   * - capture
     - +302.8
     - +8.8
     - +9.8
     - +3.0

The worst hold, +3.0 ps at FF in shift and capture, is the D pin of
``u_config_regs.g_slice[2].g_window[0].value[20]_reg`` (``make
top-phase-slack``). Both port-skew and slew items pass now.

Power and static drop, each workload over its defining activity (the
functional test's full traffic from 932.1 to 3,284.6 ns of 3,301.5; the
shift test's shift loop from 10,625.6 to 11,825.6 ns of 13,927.3, that is
240 scan periods), with each tile at the power of its own run in the same
workload (25.64 and 5.886 mW):

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - VDD drop
     - VSS drop
     - Limit
   * - functional
     - 225.5 mW
     - 0.92%
     - 1.00%
     - 2.1%
   * - shift
     - 53.5 mW
     - 0.22%
     - 0.24%
     - 2.1%

Release 1.0's top read 220.3 and 45.6 mW over its whole tests. The pictures
are ``runs/spm_top_func_ir.png`` and ``runs/spm_top_shift_ir.png`` (``make
top-ir-maps``).

Own checks
----------

Run on the final databases of both levels: flat timing, cells and channels
(``make -j1 -k top-flat top-cells top-channels TOP_THREADS=1``, started
while the sign-offs ran), then ``make -k scan-checks``,
``scripts/reset_xcheck.sh`` and ``make top-ir-maps``. All pass:

* Flat timing, ``FLAT PASS: three modes at both corners``. Setup +5.0 ps
  (func, SS). Hold +8.8 ps at SS in every mode; at FF +3.7 ps in func and
  +3.0 ps in shift and capture.
* Skew: core_clk 81.0 ps at SS and 66.5 ps at FF; scan_clk0 81.0 ps at SS in
  shift and in capture (64.4 ps at FF); scan_clk1 to scan_clk3 43.8 to 44.2
  ps at SS; ahb_hclk 9.1 ps.
* Phase offsets of phases 1 to 3 at the tiles from nominal, the worse of
  each phase's two tiles: +2.8, +20.9, +24.6 ps at SS; -2.5, +11.2, +16.4 ps
  at FF.
* Cells: hold buffers 3.34% of the block's cell area (tile 3.23%, top 4.59%;
  the top holds 1,433 hold buffers, 1,345 from the tree and global-route
  stages and 88 from the fix stages); SLVT tile 21.1%, top 0.8% (155 of
  19,653 cells).
* Channels: 4.212 um between columns and 4.320 um between rows, 0
  failures.
* Scan: chain structure passes at both levels (tile 4 x 749; top 32 x 749
  in the tiles, and chains 32 to 37 of 728, 712, 734, 739, 744 and 712);
  ``SCAN PASS`` for all 4 tile chains and all 38 top chains.
* Four-state reset simulation: ``XCHECK PASS``.

``make handoff`` then passed on these databases (runs/handoff-3.rst).

Not done in this run: ``signoff run --release`` on this layout, and a
release tag for it.
