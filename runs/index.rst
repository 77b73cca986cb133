Runs
====

One line for each run that decided something. The pictures
``spm_tile_place.png`` and ``spm_top_place.png`` are made by ``make
tile-image`` and ``make top-image`` from the placed databases and reduced with
ImageMagick's ``convert -resize``; ``spm_top_route.png`` by
``scripts/spm_top_image.tcl`` with ``IMAGE_STAGE=final``, and the IR pictures
by ``make top-ir-maps``. ``signoff.csv`` is written by ``signoff run
--record``. Slack is in ps, at SS for
setup and at FF for hold, from the flow's own timing unless the stage says
sign-off. Area is the placed cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile, first placement
     - before 5c458ba
     - placement
     - -4.4
     - 
     - 
     - 
     - 
     - 
     - tile-place-1
   * - tile, pass-through placed by script
     - 5c458ba
     - placement
     - +1.1
     - 0
     - +14.4 (ideal clocks)
     - 0 (trial global route)
     - 
     - 4,295
     - tile-place-1
   * - top, first placement
     - before f360de3
     - placement
     - -23
     - 
     - 
     - 
     - 
     - 
     - top-place-1
   * - top, SDFH sizing allowed
     - f360de3
     - placement
     - +14.2
     - 0
     - 
     - 
     - 
     - 2,700
     - top-place-1
   * - tile, clock tree
     - 8daff76
     - clock tree
     - +0.2
     - 0
     - +10.0
     - 
     - 
     - 4,532
     - tile-route-1
   * - tile, global route
     - 8daff76
     - global route
     - -5.9
     - -15.9
     - +8.6
     - 0
     - 
     - 4,556
     - tile-route-1
   * - tile, detailed route, fill, sign-off
     - 8daff76
     - GDS, sign-off
     - -7.0
     - -31.6
     - +5.1
     - 
     - 0
     - 4,556
     - tile-route-1
   * - tile, fix on the routed database
     - 8daff76
     - stopped in detailed route
     - -7.0
     - 
     - 
     - 
     - 566,075 at 30%
     - 
     - tile-route-1
   * - top, placement on the aligned outline
     - e791bc6
     - placement
     - +11.3
     - 0
     - 
     - 
     - 
     - 2,815
     - top-cts-1
   * - top, clock tree and repair
     - e791bc6
     - clock tree
     - -9.9
     - -16.0
     - -82.5
     - 
     - 
     - 4,214
     - top-cts-1
   * - top, global route
     - e791bc6
     - stopped at iteration 15 of 50
     - 
     - 
     - 
     - not converging
     - 
     - 
     - top-cts-1
   * - top, tree after the capture fix and core mux moved
     - 4b41f86
     - clock tree
     - +10.0
     - 0
     - -89.9
     - 
     - 
     - 3,438
     - top-route-2

   * - top, trial global route with M8 as a closed layer
     - 4b41f86
     - global route, 1 iteration
     - 
     - 
     - 
     - 20,000 (west strip)
     - 
     - 
     - top-route-2

   * - top, west strip 32.4 um, delay cells for hold
     - 42531c0
     - global route
     - +12.4
     - 0
     - +4.0
     - 0
     - 
     - 3,232
     - top-route-2

   * - top, detailed route, fill, GDS, sign-off
     - 42531c0, c0e622d
     - GDS, sign-off
     - +13.1 (sign-off)
     - 0
     - -9.1 (sign-off)
     - 
     - 0
     - 3,232
     - top-signoff-1

   * - top, fix on the routed database
     - c0e622d
     - stopped in detailed route
     - 
     - 
     - 
     - 
     - 
     - 
     - top-signoff-1

   * - tile run 2, grid, pass-through, hold margin
     - 22eada6
     - GDS, sign-off
     - -4.0 (sign-off)
     - 
     - +12.9 (sign-off)
     - 0
     - 0
     - 4,512
     - tile-route-2
   * - tile run 3 (empty build folder), sign-off
     - 8d8446a
     - sign-off, both workloads PASS
     - +3.2
     - 0
     - +12.0 (TT)
     - 0
     - 0
     - 4,446
     - tile-route-3
   * - top trial 2 (provisional tile views, old grid)
     - 8aa1354
     - global route
     - +9.5
     - 0
     - +4.0
     - 0
     - 
     - 3,161
     - top-route-3
   * - top trial 3 (provisional tile views, new grid)
     - 8d658fe
     - global route
     - +10.8
     - 0
     - +3.7
     - 0
     - 
     - 3,144
     - top-route-3
   * - top run 3 on tile run 3
     - 8d8446a
     - GDS; fix stage -42.2 setup
     - -42.2
     - -49.5
     - +2.1
     - 0
     - 0
     - 3,222
     - top-route-3
   * - top run 3, fix stage second try (sign-off)
     - e11932d
     - fix stage; sign-off open on 1 hold endpoint and 15 slew pins
     - +22.1
     - 0
     - -0.4
     - 0
     - 0
     - 3,219
     - top-route-3
   * - top run 3, second fix round (sign-off)
     - 6779b63
     - GDS; SIGNOFF PASS in both workloads
     - +22.0
     - 0
     - +0.3
     - 0
     - 0
     - 3,224
     - top-route-3
   * - tile run 3, release bars
     - 8d8446a
     - ``signoff run --release``, PASS in both workloads
     - +3.2
     - 0
     - +12.0
     - 0
     - 0
     - 4,446
     - tile-route-3
   * - closing run 1, tile (``make signoff``, empty build folder)
     - aacae73
     - GDS and views; SIGNOFF PASS in both workloads, release bars PASS in both
     - +3.2
     - 0
     - +12.0
     - 0
     - 0
     - 4,446
     - closing-run-1
   * - closing run 1, top
     - aacae73
     - detailed route (extracted); fix stage under way
     - +6.1
     - 
     - -4.3
     - 0
     - 0
     - 
     - closing-run-1
   * - closing run 2, tile (``make signoff``, empty build folder)
     - aacae73, threads of fdd0540
     - GDS and views; SIGNOFF PASS in both workloads, release bars PASS in both
     - +3.2
     - 0
     - +12.0
     - 0
     - 0
     - 4,446
     - closing-run-2
   * - closing run 2, top
     - aacae73, threads of 7987c9a
     - GDS and views; SIGNOFF FAIL in both workloads on hold (sign-off), flat timing and own checks pass
     - +34.6
     - 0
     - -2.1
     - 0
     - 0
     - 3,178
     - closing-run-2
   * - closing run 2, top, fix stages again (parasitics read first)
     - 86ff692
     - GDS and views; SIGNOFF PASS in both workloads (sign-off), flat timing and own checks pass; release bars: PASS in both at both levels
     - +34.6
     - 0
     - +2.8
     - 0
     - 0
     - 3,180
     - closing-run-2, handoff-2
   * - fix stages with their shared part in flow/eco_common.tcl (work tree, copies of closing run 2)
     - 3d7c4a2
     - tile and top fix stages: databases byte-identical to closing run 2's; split round up to its route the same
     - 
     - 
     - 
     - 
     - 
     - 
     - eco-common
   * - top clock tree and global route, padding step and clock net length (work tree, copy of the release's placed top)
     - df09075
     - clock tree and global route; register skew 44.5 to 26.1 ps at the clock tree, not carried through global route; no change taken
     - +11.9
     - 0
     - +4.0
     - 
     - 
     - 
     - top-skew-diagnosis
   * - top clock balance in a fix round, prototype without routing (work tree, copy of the release's final top)
     - e933e45
     - estimate only: top registers 82.2 to 50.1 ps at SS; hold at FF -7.3 ps before and +4.0 ps after hold repair (new nets without wire); not in the flow
     - +32.1
     - 0
     - +4.0
     - 
     - 
     - 
     - top-skew-diagnosis
   * - closing run 3, tile (make signoff, clean clone)
     - 4258ee4
     - GDS and views; SIGNOFF PASS in both workloads (sign-off), the same figures as closing run 2
     - +3.2
     - 0
     - +12.0
     - 0
     - 0
     - 4,446
     - closing-run-3
   * - closing run 3, top (make signoff, clean clone)
     - 4258ee4
     - detailed route with no violation; the fix stage's route stopped twice on DRT-1231 and the run was stopped in its third attempt
     - +9.3
     - 0
     - +4.0
     - 0
     - 
     - 
     - closing-run-3
   * - closing run 3's routed top, fix stage with nets beside the changes routed again (two tests, work tree)
     - 5cb40ef
     - both stopped on DRT-1231 on the same D pin in the third router iteration; not in the flow
     - 
     - 
     - 
     - 
     - 
     - 
     - closing-run-3
   * - closing run 4, tile (slower machine), sign-off in both workloads with the power windows
     - 886fe6e to e9258db
     - SIGNOFF PASS func and shift (slack from sign-off); shift 5.89 mW, 0.04%
     - +3.2
     - 
     - +12.6
     - 0
     - 0
     - 
     - closing-run-4
   * - closing run 4, top with the scan clocks on the south edge, global route
     - e9258db
     - global route
     - -11.3
     - -119.8
     - +4.0
     - 0
     - 
     - 3,166.7
     - closing-run-4
   * - closing run 4, top, detailed route and first fix stage
     - e9258db
     - detailed route, 0 violations; fix stage read +9.7 / -15.5 before repair, +9.7 / +4.0 after; its route stopped on DRT-1231 on the same D pin as closing run 3, and the new-session full route from the guides was still running at the stop
     - +9.7
     - 
     - +4.0
     - 
     - 0
     - 
     - closing-run-4
   * - closing run 5, tile sign-off again (saved stages of closing run 4)
     - 6b7bd84
     - SIGNOFF PASS func and shift, the same databases and figures as closing run 4
     - +3.2
     - 
     - +12.6
     - 0
     - 0
     - 
     - closing-run-5
   * - closing run 5, top, first fix stage with its route from the guides
     - 6b7bd84
     - route from the guides, 0 violations after the 6th pass; read +6.8 / +0.4 on its extraction (+6.8 / +2.9 with the parasitics read first); own flat timing on it passes in all six runs
     - +6.8
     - 
     - +0.4
     - 
     - 0
     - 
     - closing-run-5
   * - closing run 5, top, second fix stage (fill placed before its route of the changed nets)
     - 003b522
     - repair +6.8 / +4.0; route of the changed nets 5,266 and 3,630 violations (M1 spacing 2,578), then DRT-1231 on another flop's D pin in the third pass; stopped
     - +6.8
     - 
     - +4.0
     - 
     - 
     - 
     - closing-run-5
   * - closing run 6, tile sign-off again (saved stages of closing run 4)
     - 4a9b63c
     - SIGNOFF PASS func and shift, the same databases and figures as closing run 4
     - +3.2
     - 
     - +12.6
     - 0
     - 0
     - 
     - closing-run-6
   * - closing run 6, top, second fix stage with its route from the guides
     - a486547
     - repair +6.8 / +4.0; route from the guides, 0 violations after the 8th pass; read +8.4 / +1.0 on its extraction, one pin over the slew limit
     - +8.4
     - 
     - +1.0
     - 
     - 0
     - 
     - closing-run-6
   * - closing run 6, top, first sign-off
     - a486547
     - slack passes in every mode and corner; electrical fails (one pin 0.3235 ns against 0.32) and clocks fail (one port register 0.0476 ns from the mean against 0.04705); stopped during the rule deck
     - +8.4
     - 
     - +3.0
     - 
     - 
     - 
     - closing-run-6
   * - closing run 6, top, swap stage and sign-off
     - 0cabfe3
     - two cells to SLVT in place; SIGNOFF PASS func and shift (slack from sign-off); own checks pass
     - +8.4
     - 
     - +3.0
     - 
     - 0
     - 3,184.5
     - closing-run-6
   * - closing run 6, hand-off views
     - addc61c
     - HANDOFF PASS, 32 files
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff-3
