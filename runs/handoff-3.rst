Hand-off views of closing run 6
===============================

``make handoff`` ran at 08:14 UTC on 2026-12-26 on the final databases of
closing run 6 (runs/closing-run-6.rst): the tile of closing run 4, and the
top of closing runs 4 to 6 with its swap stage from commit 0cabfe3. The work
tree was clean at commit addc61c, which changes only documents and run
records after 0cabfe3. It ended:

.. code-block:: text

   LEF SIDES PASS: spm_tile, 937 signal pins on their edges (build/handoff/spm_tile/spm_tile.lef)
   LEF SIDES PASS: spm_top, 898 signal pins on their edges (build/handoff/spm_top/spm_top.lef)
     func: build/so_tile_full: PASS, read this spm_tile.odb (sha256 in report.json)
     shift: build/so_tile_shift: PASS, read this spm_tile.odb (sha256 in report.json)
     func: build/so_top_full: PASS, read this spm_top.odb (sha256 in report.json)
     shift: build/so_top_shift: PASS, read this spm_top.odb (sha256 in report.json)
     spm_top func VDD: worst 6.457 mV (0.922% of 0.70 V), 96540 points
     spm_top func VSS: worst 7.016 mV (1.002% of 0.70 V), 96540 points
     spm_top shift VDD: worst 1.509 mV (0.216% of 0.70 V), 96540 points
     spm_top shift VSS: worst 1.659 mV (0.237% of 0.70 V), 96540 points
   HANDOFF PASS: 32 files, manifest in build/handoff/MANIFEST.txt

The sign-off runs that the manifest names are the ``--record`` runs of
closing run 6. Some files as the manifest lists them (sizes in bytes, the
first 12 digits of the sha256):

.. code-block:: text

   spm_tile.gds     46405404  5b125f46af19
   spm_tile.v        3789135  5b57d2f8b0e1
   spm_tile_ff.lib    750111  bc57be286ffe
   spm_top.gds      91388228  e8d48f4b4da1
   spm_top.v         3075861  e65c64dca3a6
   spm_top_ff.lib    1283738  8e85b131a509

The tile's netlist and fast view equal closing run 2's to the byte; its
GDS differs from closing run 2's in bytes that were not traced. The views are not
committed. The IR pictures in runs/ and the route picture
``spm_top_route.png`` come from this run's databases (runs/index.rst says
how they are drawn).
