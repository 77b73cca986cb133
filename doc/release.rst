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
     - ``slack`` fails: hold -2.1 ps at FF in func on four port paths
       (run in progress when written)
     - not run
   * - spm_top
     - shift
     - the same ``slack`` miss (run in progress when written)
     - not run

Own checks
----------

Flat timing passes in all three modes at both corners (``make top-flat``
beside the sign-off runs), and the cell and channel checks pass; the scan
checks of the top and the reset simulation had not run on this run's top
when this was written.

Open items
----------

* The top's synthesis does not repeat: the same files give netlists a few
  um2 apart from run to run (runs/closing-run-2.rst). A rebuild therefore
  gives a top that differs from this release's in detail.

How to rebuild
--------------

``make signoff`` rebuilds both levels from the sources and signs them off;
``make handoff`` then copies the hand-off views into ``build/handoff/`` with
a manifest. On this machine (15 cores) closing run 2 took about 50 minutes
for the tile to its views and about five hours for the top to its views.
