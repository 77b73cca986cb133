Release 1.0
===========

Release 1.0 of sandpiper-spm is the design as built by closing run 2
(runs/closing-run-2.rst): one ``make signoff`` from committed files on an
empty ``build/`` folder, started at commit fdd0540, whose stage inputs come
from the flow of commits fdd0540 to 7987c9a (thread counts) and aacae73
(everything else). The RTL is that of the RTL freeze, commit 734daee.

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
     - SIGNOFF FAIL: ``slack``, hold -2.1 ps at FF in func on four port
       paths; 28 checks pass
     - started, stopped before a verdict
   * - spm_top
     - shift
     - SIGNOFF FAIL: the same ``slack`` miss; 28 checks pass
     - started, stopped before a verdict

Own checks
----------

Every own check passes on this run: flat timing in all three modes at both
corners, the hold-buffer and SLVT shares, the channels, the scan structure
and the shift simulation of every chain at both levels, and the four-state
reset simulation.

Open items
----------

* The top's hold miss at FF in func (-2.1 ps, four ``seg_data`` port paths
  into the crossbar), in signoff/pending. Its cause and the flow's fix are
  in runs/closing-run-2.rst; the top's fix stages must run again, and
  release 1.0 waits for that run.

* The top's synthesis does not repeat: the same files give netlists a few
  um2 apart from run to run (runs/closing-run-2.rst). A rebuild therefore
  gives a top that differs from this release's in detail.

How to rebuild
--------------

``make signoff`` rebuilds both levels from the sources and signs them off;
``make handoff`` then copies the hand-off views into ``build/handoff/`` with
a manifest. On this machine (15 cores) closing run 2 took about 50 minutes
for the tile to its views and about five hours for the top to its views.
