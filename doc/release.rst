Release 1.0
===========

Release 1.0 of sandpiper-spm is the design as built and signed off by
closing run 2 (runs/closing-run-2.rst), commit 09589ab, tagged ``v1.0``. The RTL is that
of the RTL freeze, commit 734daee.

How the release was built
-------------------------

* ``make signoff`` started at commit fdd0540 on an empty ``build/``
  folder. Its stage inputs are the flow of commit aacae73 with the thread
  counts of commits fdd0540 to 7987c9a. It built both levels to GDS and
  views and signed them off: the tile passed in both workloads, and the top
  missed hold by 2.1 ps at FF on four port paths.
* The cause was that the flow read the constraints before the routed
  parasitics, so its port budgets came from another reference register than
  sign-off's (Design review, finding 33). Commits 37893a8 and 86ff692 fixed
  the top's fix stages and finish.
* ``make top-eco`` at commit 86ff692 rebuilt the top's fix stage on the
  routed database of the same run. ``make signoff`` then went on from the
  split stage (once more after the environment was restarted during that
  stage): split stage, finish, views, sign-off of both levels and the own
  checks. The tile's fix stage, finish and views, rebuilt in a clone at
  commit 86ff692, gave the same databases, netlist and views as the run's
  (its SPEF and GDS differ in bytes that were not traced).
* The top's sign-off failed only on its pending row, under which nothing
  failed any more. The row was removed and the top's sign-off was run again
  on the same databases.

The release is therefore not one uninterrupted ``make signoff``, and
``make signoff`` from this commit does not rebuild exactly these databases
(below, Open items).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Workload
     - ``make signoff`` (``--record``)
     - ``signoff run --release``
   * - spm_tile
     - functional
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - spm_tile
     - shift
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - spm_top
     - functional
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - spm_top
     - shift
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks

The tile's release runs are those of the first pass of closing run 2, on
the same tile databases. Slack, in ps (sign-off; setup at SS, hold at FF,
worst over func, shift and capture): tile setup +3.2 and hold +12.6, top
setup +34.6 and hold +2.8. Static IR drop at workload power: tile 0.19%
functional and 0.04% shift against 0.3%, top 1.00% and 0.21% against 2.1%.

Own checks
----------

Every own check passes on the final databases: flat timing in all three
modes at both corners (setup +5.0 ps, hold +2.2 ps at worst), the skew and
phase offsets through the hierarchy, the hold-buffer share (block 3.35%)
and the SLVT share, the channels, the scan structure and the shift
simulation of every chain at both levels (4 and 38 chains), and the
four-state reset simulation. ``make handoff`` passed (runs/handoff-2.rst).

Open items
----------

* Two departures from the requirements were found in this release after
  it was made (Design review, findings 35 and 36). Its shift-workload
  power and drop average the bench's whole shift test, which is mostly
  functional traffic, so its shift figures (tile 5.30 mW, top 45.6 mW)
  measure a mix; on the shift loop alone the tile reads 5.89 mW (closing
  run 4). Its four scan clock pins stand on the west edge, where the
  requirements put test on the south. Both are fixed in the flow after
  this release, and closing run 6 (runs/closing-run-6.rst) signs off both
  levels with them in both workloads; that layout is not released.
* Not one uninterrupted run, as told above. The top's synthesis does not
  give the same netlist from run to run (Design review, finding 34), so a
  rebuild gives a top that differs in detail from this release's, and whose
  slack has not been signed off. The hand-off views of this release are
  those of closing run 2.
* The skew of ``scan_clk0`` in capture is 96.5 ps at SS through the
  hierarchy against 100 ps, less than the 10 ps of margin that the project
  aims to keep on skew. Hold margins are thin at the top: +2.8 ps at FF in sign-off,
  +2.2 ps in flat timing.
* The tile's fix stage and finish still read the constraints before the
  parasitics (finding 33); its sign-off passes with 12.0 ps of hold.
* The two fix stages on the routed top (``eco`` and ``eco_split``) stay
  two stages, each with a detailed route of its own (about 80 and 70
  minutes). Their shared part went into ``flow/eco_common.tcl`` after this
  release (commit 3d7c4a2, runs/eco-common.rst), with the same databases;
  the tile's and the top's make rules still repeat part of each other.
* Continuous integration (``.ci/run`` on a clean clone with an empty home
  folder) passed all 7 steps on commit 014b1cb, whose files differ from the
  tag's only in two sentences of this note and the README.
* The order of the top's chains does not weigh the wires from the scan
  ports (finding 23).
* Flat timing disconnects the clock gates' SE pins, so those paths are
  timed only by sign-off. The scan shift simulation is zero-delay, and shows
  connectivity and order, not shift timing. The peak current of shift has
  not been analysed; sign-off's drop is static.
* The rule deck ran on 160 of the top's 800 windows, and the kit has no LVS
  deck, so LVS traces the metal to the pins.
* In the test modes a core reset must cover two rising edges of
  ``scan_clk0`` when capture goes on after it (Interface of sandpiper-spm,
  section "Core reset in the test modes").

signoff/pending is empty.

How to rebuild
--------------

``make signoff`` rebuilds both levels from the sources and signs them off;
``make handoff`` then copies the hand-off views into ``build/handoff/`` with
a manifest. On this machine (15 cores) closing run 2 took 52 minutes for
the tile to its views and about 4.4 hours for the top to its views, then
about 35 minutes of sign-off and 12 of own checks.
