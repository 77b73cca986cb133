Hand-off views of closing run 2
===============================

``make handoff`` ran at 18:08 UTC on 2026-12-24 on the final databases of
closing run 2 (runs/closing-run-2.rst): the tile as built from the stage
inputs of commit fdd0540, and the top from the same inputs through detailed
routing, with its fix stage, split stage, finish and views from commit
86ff692. The work tree was clean at commit 2a15c28, which changes only run
records and signoff/pending after 86ff692. It took 41 s and ended:

.. code-block:: text

   LEF SIDES PASS: spm_tile, 937 signal pins on their edges (build/handoff/spm_tile/spm_tile.lef)
   LEF SIDES PASS: spm_top, 898 signal pins on their edges (build/handoff/spm_top/spm_top.lef)
     func: build/so_tile_full: PASS, read this spm_tile.odb (sha256 in report.json)
     shift: build/so_tile_shift: PASS, read this spm_tile.odb (sha256 in report.json)
     spm_tile func VDD: worst 1.314 mV (0.188% of 0.70 V), 60118 points
     spm_tile func VSS: worst 1.364 mV (0.195% of 0.70 V), 60118 points
     spm_tile shift VDD: worst 0.263 mV (0.038% of 0.70 V), 60118 points
     spm_tile shift VSS: worst 0.275 mV (0.039% of 0.70 V), 60118 points
     func: build/so_top_full: PASS, read this spm_top.odb (sha256 in report.json)
     shift: build/so_top_shift: PASS, read this spm_top.odb (sha256 in report.json)
     spm_top func VDD: worst 6.439 mV (0.920% of 0.70 V), 96588 points
     spm_top func VSS: worst 6.996 mV (0.999% of 0.70 V), 96588 points
     spm_top shift VDD: worst 1.384 mV (0.198% of 0.70 V), 96588 points
     spm_top shift VSS: worst 1.456 mV (0.208% of 0.70 V), 96588 points
   HANDOFF PASS: 32 files, manifest in build/handoff/MANIFEST.txt

The sign-off runs that the manifest names are the ``--record`` runs of
closing run 2 (the top's second pair, without the pending row). Some
files as the manifest lists them (sizes in bytes, the first 12 digits of
the sha256):

.. code-block:: text

   spm_tile.gds     46405404  d74c6a8d104f
   spm_tile.v        3789135  5b57d2f8b0e1
   spm_tile_ff.lib    750111  bc57be286ffe
   spm_top.gds      91840152  f66c7d6340f0
   spm_top.v         3072165  71f0ca302351
   spm_top_ff.lib    1283756  bff70b1976e3

The views are not committed. The IR pictures of both levels and workloads,
drawn by ``make top-ir-maps`` under ``make signoff`` from the sign-off's own
solver output of the same run, are in runs/ (``spm_tile_func_ir.png``,
``spm_tile_shift_ir.png``, ``spm_top_func_ir.png``,
``spm_top_shift_ir.png``), and the route picture of the final top
(``spm_top_route.png``) comes from ``scripts/spm_top_image.tcl`` on the
final database, shrunk to 1000 pixels wide with ImageMagick's ``convert``.
