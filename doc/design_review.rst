Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below has the case that fails, its severity, the fix now in the
plan or the design, and the test or run that shows the fix holds. Findings
1 to 12 came from the first review of the plan. Findings 13 to 15 came from a
second reading of the plan. Findings from our own work follow them.
Findings 22 to 24 came from a review of the top's chain ordering, and 25 to
28 from a review of the test-mode reset change, and 29 to 32 from a review
of the top's power grid, each made with only the requirements, the
specification and the change at hand. Findings 35 and 36 came from a
reading of the sign-off's power windows and of the pin sides against the
requirements.

The "Status" column says whether the covering test or run has been done.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - With the upper row mirrored and broadcast pins over the whole west
       edge, one crossbar register feeds pins up to 138 um apart in tiles 0
       and 4, and the path to tile 7 grows to about 410 um.
     - serious
     - Broadcast pins in the half of each edge nearest the channel, crossbar
       output register at the channel's height, gathering in the crossbar's
       first two stages.
     - Floorplan check (pin sides and bands), placed timing of the broadcast
       to tiles 3 and 7.
     - fixed; ``make top-check`` passes the ports' edges on closing run 1's
       placement, and the sign-off of closing run 2's top passes setup in
       every mode (+34.6 ps at SS)
   * - 2
     - 20 um of side strips cannot hold the crossbar and ranking registers
       and a delay line of whole segments, and rows under 14 um get no taps.
     - serious
     - Only the candidate's inner fields are delayed, in the north strip. Side
       strips of at least 16 um, outline about 324 x 174 um.
     - Floorplan check on the placed top (strip widths, taps).
     - fixed; ``make top-check`` on closing run 1's placement: west strip
       32.4 um, east 16.4 um, south and north 15.1 um; sign-off's placement
       check passes on closing run 2's top
   * - 3
     - A window write during traffic gives up to three sectors a mix of old
       and new window fields.
     - moderate
     - The tile samples ``win_cfg`` with the sector at its input register and
       carries each field to its stage.
     - Top bench run writing windows during full traffic, checking each
       sector wholly old or wholly new with one switch point.
     - bench passes (window_write run, 24 writes, one switch point each)
   * - 4
     - A core reset during a register transfer repeats the transfer after the
       reset, and with both resets asserted an address phase is accepted
       while the core is in reset.
     - serious
     - Core reset synchronized into the fabric domain. While it is asserted
       the bridge drops the request, ignores the acknowledge and answers
       ERROR. The core accepts a request only after it has seen the request
       low.
     - Top bench runs with the core reset asserted in each cycle of a read and
       of a write, and an access right after each reset.
     - bench passes (core_reset run, 18 offsets in a read and a write)
   * - 5
     - A synchronous reset behind a closed clock gate does nothing, so the
       parity-injection bit and gated valid bits keep their values.
     - serious
     - Every gate in front of a register with a reset has the reset in its
       enable.
     - Four-state reset simulation, bench reset from a random start.
     - four-state check and bench pass
   * - 6
     - Unreset window registers raise false parity errors after power-up.
     - moderate
     - Parity is checked only after software sets a check-enable bit, which
       resets to 0.
     - Four-state reset simulation, bench parity run from a random start.
     - four-state check and bench parity run pass
   * - 7
     - The branches of ``scan_clk0`` (top core registers, fabric registers,
       tiles 0 and 4) have different insertion delays and would spread
       150 to 200 ps in shift and capture.
     - moderate
     - One insertion target for every branch of ``scan_clk0``.
     - Skew script on ``scan_clk0`` in shift and capture.
     - fixed, with little margin in capture; flat timing's skew check on
       closing run 2: 82.2 ps in shift and 96.5 ps in capture at SS, against
       100 ps (top run 3: 64.3 and 64.7 ps)
   * - 8
     - OpenSTA passes no rising edge through an ICG whose test enable is held
       at 1, so a flow SDC with ``scan_en`` at 1 leaves shift paths untimed.
     - moderate
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free, and the
       sign-off modes hold them by case analysis.
     - Sign-off hold at the fast corner in shift mode, hold-buffer share.
     - fixed; the sign-off of closing run 2's top passes hold at FF in shift
       mode (+2.8 ps), and hold buffers take 3.35% of the block's cell area
   * - 9
     - Scan flops have no asynchronous reset, so a reset waits for clock
       edges.
     - minor
     - Clocks run during reset, and each minimum reset length counts the
       synchronizer's edges.
     - Bench runs of each reset at its minimum length.
     - bench passes
   * - 10
     - With one checkerboard of bumps, a rail's bumps are 71 um apart, and a
       3% split that gives the tile a large share leaves the top's grid too
       little.
     - serious
     - 0.3% for the tile, 2.1% for the top at workload power. 20 um pads fed
       at points on the M9 straps, wide M8 and M9 straps.
     - Sign-off IR at both levels with both workloads.
     - fixed; closing run 2 reads 0.19% and 0.04% at the tile against 0.3%,
       and 1.00% and 0.21% (worst rail) at the top against 2.1%, functional
       and shift
   * - 11
     - A tile outline sized at 62% from plain flops reaches 68% once the flops
       become scan flops.
     - moderate
     - The outline is set from synthesized area with every flop counted as
       its scan flop.
     - Floorplan check of tile utilization after scan insertion.
     - tile floorplan check passes, 69.2% of the core after routing in tile
       run 3
   * - 12
     - The 750 ps stage budget holds only with SLVT flops if RVT flops are
       planned.
     - moderate
     - LVT flops, 750 ps inside a level and 710 ps for the stages that cross
       the hierarchy.
     - Placed timing at SS for every stage, SLVT share script.
     - fixed; closing run 2 passes setup at SS at the tile (+3.2 ps) with
       21.1% SLVT cells, and at the top (+34.6 ps) with 1.0%
   * - 13
     - An AHB access in the first cycle after ``ahb_hresetn`` is released is
       ignored while the bridge is still held by a reset synchronizer, but
       the master sees a zero-wait OKAY, so a write is lost.
     - serious
     - ``ahb_hresetn`` is released synchronously to ``ahb_hclk``, as AHB-Lite
       defines it, so the bridge takes it without a synchronizer. The first
       edge that samples it high accepts the address phase.
     - Top bench run: a write in the first cycle after the fabric reset,
       read back.
     - bench passes (fabric_reset run)
   * - 14
     - If port budgets counted from the clock port, the core clock's
       insertion delay would eat the input hold and output setup margins.
     - none
     - The budgets count from the mean clock arrival at the port registers,
       as the interface specification states, so the insertion delay is not
       in them. The chip balances its tree to the port registers.
     - Sign-off port budgets and input hold at the fast corner.
     - routed top's sign-off: port budgets and port skew pass
   * - 15
     - Capture-mode hold between phase groups is signed off with no skew
       between the four scan clock ports, which the test controller drives
       on separate nets.
     - moderate
     - Capture runs every tile on ``scan_clk0``. A phase mux ahead of the
       pair muxes of columns 1 to 3 selects ``scan_clk k`` only while
       ``scan_en`` is high. An allowance of 100 ps between the ports, tried
       first, needed 23.75% of the top's cell area in hold buffers and still
       missed hold by 82.5 ps after the clock tree.
     - Capture-mode hold of the top at the fast corner, sign-off and flat
       timing; top bench shift run, capture part.
     - fixed; the sign-off of closing run 2's top passes capture hold at FF
       (+2.8 ps), and flat timing reads +2.2 ps there
   * - 16
     - The tile synthesizes to 29,482 cells and 2,996 flops at two windows, not
       24,000, so at 62% it needs an 82.62 um square instead of 70 um, and
       the 324 x 174 um outline cannot hold the two rows.
     - moderate
     - The outline grows to 375.9 x 199.8 um, with strips, gaps and channel
       stepped to keep the tile pins on the top's tracks, and later to 391.9
       um wide for the crossbar (finding 20). The broadcast to tiles 3 and 7 grows to about 320 um and the
       results path to about 330 um, both inside their 400 ps.
     - Placed timing of the top (broadcast and results paths), floorplan
       check of the top.
     - placed top met at SS with ideal clocks
   * - 17
     - After a fabric reset the core can still carry out the abandoned
       request for up to two of its edges. If the bridge had already taken
       the next transfer's address, that late execution would use the new
       transfer's address and data.
     - serious
     - The bridge presents new fields to the core only when it raises the
       request, and raises none until four ahb_hclk cycles after a fabric
       reset, so a late acknowledge is never paired with a new request.
     - Top bench fabric-reset run, sweeping the reset across a window write
       during traffic.
     - bench passes
   * - 18
     - The tile's placement constraints time ``scan_en`` against the 941 ps
       core clock, where its tree of about 3,000 loads missed by 18 ps,
       although ``scan_en`` never changes within a mode.
     - minor
     - The interface specification requires ``scan_en`` and ``test_mode`` to
       change only between modes, at least 5 ns before the next clock edge.
       The tile's flow constraints give ``scan_en`` five core periods on that
       ground. The sign-off modes hold ``scan_en`` by case analysis and do not
       use the exception.
     - Sign-off shift and capture timing of the tile.
     - fixed; the tile of closing run 2 (as tile run 3) passes shift and
       capture at every corner (setup +4062.2 ps, hold +12.0 ps)
   * - 19
     - In the test modes a core reset of one ``scan_clk0`` edge, landing just
       after the bridge raised a request, clears the core's guard while the
       request is still inside its synchronizer. The core then carries out
       the abandoned transfer after the reset, and its acknowledge completes
       the bridge's next read with stale data.
     - moderate
     - The minimum core reset in the test modes is two edges of
       ``scan_clk0``, so that the synchronizer's second stage shows the
       request as it was at the reset edge before the guard is set again
       (traced cycle by cycle in the interface specification). A single
       capture pulse of a scan pattern may still carry a one-edge reset.
       Resetting the synchronizer would allow one edge everywhere; the RTL
       stays frozen.
     - Top bench shift run, capture part: one transfer with a core reset of
       minimum length at each edge of the transfer, followed at once by
       reads; the same sweep with a one-edge reset (``+core_reset_edges=1``)
       as a probe below the minimum.
     - bench passes at two edges (seeds 2 to 10) and at three (seed 2); the one-edge
       probe fails at reset edge 2 on every seed, as described
       (runs/test-mode-reset.rst)
   * - 20
     - The crossbar in a 16.4 um west strip takes 512 segment bits from the
       west edge and drives 780 broadcast bits into tiles 0 and 4, and the
       strip's vertical layers cannot carry them: global routing of the top
       did not converge, with about 17,000 overflowing edges there.
     - severe
     - The west strip is 32.4 um wide, and the outline 391.9 x 199.8 um.
       Global routing then converged with no overflow. The router had also
       closed M7 over all eight tiles, because it blocks its highest layer
       over every macro; it now gets M8 as a layer without capacity, and the
       flow fails if any net is routed there.
     - Global route of the top, and the top's routing check in sign-off.
     - fixed; the 8 shorts of the first routed top (runs/top-signoff-1.rst)
       went with the rails cut clear of the tiles, and the routing check
       passes in the sign-off of top run 3 and of closing run 2
   * - 21
     - The tile's scan enable drives about 3,000 loads through a tree that
       its timing view gives 934 ps of setup. With the test-mode inputs moved
       to 3.75 ns after the edge, the top's flow missed setup on ``scan_en``
       by 624 ps.
     - minor
     - ``scan_en`` changes only between modes and is constant in every
       sign-off mode, so the flow's constraints give it a quarter period
       after the edge for both setup and hold.
     - Flow timing of the top's placement.
     - fixed
   * - 22
     - Ordering the top's chains by clock net and cutting them for hop length
       alone can make a top chain longer than the tiles' 749 flops. All 38
       chains shift together, so the longest sets the shift length of every
       pattern.
     - severe
     - Each top chain has 95 to 100% of the tile's chain length, and the
       top's check requires all 38 chains within 10% of each other.
     - Top placement's chain report and ``make top-check``.
     - fixed; top run 3 716 to 739 flops, closing run 1 715 to 746 and
       closing run 2 714 to 741, against the tiles' 749
   * - 23
     - The chain order weighs the hops between registers but not the wires
       from the scan ports to the first and last register of each chain, so
       a chain can start or end far from its port.
     - moderate
     - None yet. The ports' wires are buffered at the pin and repaired like
       any other net.
     - Hold and slew at the scan ports in sign-off.
     - open: the order still leaves the port wires out. The sign-off of
       closing run 2's top passes hold and slew at every scan port.
   * - 24
     - The top's stitching and its check read the tile's chain length with a
       loose pattern from a fixed path, so a missing or changed report gave
       no length and the length check was skipped.
     - moderate
     - Both read the report next to the tile's views and fail without a
       length from it. The stitch also requires the report's header and all
       four chains, and checks that every scan flop of the top is on a chain.
       The check reads the length of chain 0 only.
     - ``make top-check`` with the report missing fails (seen on the trial
       placement).
     - fixed
   * - 25
     - The shift bound on ``core_rst_n`` was read as implying a capture
       slack of about -1 ns to tiles 1 to 3 and 5 to 7, since capture ends the
       same path 1.25 ns times k earlier.
     - serious
     - None needed if capture meets timing. The shift bound counts each
       phase's own clock latency, and the tiles 1 and 5 path read +1.621 ns
       in shift on the first routed top, so capture is about +0.37 ns there.
     - Top sign-off capture timing.
     - fixed; closing run 2's top passes capture at every corner (setup
       +281.4 ps at SS)
   * - 26
     - The interface explained the minimum test-mode reset by the request
       synchronizer draining, which predicts a failure at two edges, while
       its handshake rules predict none at one.
     - moderate
     - The one-edge failure was traced cycle by cycle. The guard is set from
       the synchronizer's stale low, so two edges suffice. The interface
       gives the trace, names both synchronizers and sets the minimum to two
       edges (finding 19).
     - Top bench shift run at two edges, and the one-edge probe.
     - fixed
   * - 27
     - The interface allowed the reset to change in every capture period and
       also required three edges, without saying which holds for a scan
       pattern with one capture pulse.
     - moderate
     - The minimum applies when transfers or sectors continue after the
       reset. A single capture pulse may carry a one-edge reset.
     - Interface specification.
     - fixed
   * - 28
     - Minor points of the same review: the shift bound is on a path that
       is dead in shift, the port tables still called ``core_rst_n``
       asynchronous in the test modes, the fabric reset's minimum was given
       only in ``ahb_hclk`` cycles, and the bench's re-read overlapped a reset
       of nine edges or more.
     - minor
     - The bound stays, since the tiles' views keep the arc and the path must
       be timed; its reason is in the shift constraints. The port tables and
       the fabric reset are given for the test modes too. The re-read starts
       after any reset length, and a length under one fails the bench.
     - Bench runs with 10 edges and with 0 (fails as intended).
     - fixed
   * - 29
     - The top's M7 pairs follow the tile pitch, so the strip rails at the
       die edges and beside tiles 0, 4, 3 and 7 reach an M7 pair from one side
       only, over 7 to 12 um. At 10 A/mm2 of clock gates the M6 part there is
       about 2.6 mV, not the 0.8 mV of a strap fed at both ends.
     - moderate
     - An M7 pair of its own at each of the four strip ends.
     - Sign-off IR of the routed top.
     - fixed; closing run 2's top reads 0.92% (VDD) and 1.00% (VSS) in the
       functional workload, against 2.1%
   * - 30
     - The M5 and M6 straps every 2.7 um in the strips take 18% of M5's and
       31 to 33% of M6's tracks with the wide-metal spacing, and the via
       stacks about 12% of M3, where the specification said 12% and 25%. The
       west strip's width was set by vertical overflow.
     - moderate
     - Figures corrected in the specification. Global route of a trial top
       with the new grid had no overflow on any layer (M3 18.8%, M5 10.3%,
       M6 11.0% used).
     - Global route of the top.
     - fixed; global route of top run 3 and of closing runs 1 and 2 had no
       overflow on any layer
   * - 31
     - The drop was derived with the tile current spread at its pins, where
       the solver ties a tile's pins of one rail to one node. A sheet model
       of M8 and M9 gives 7.8 to 9.2 mV at tiles 2 and 6 instead of 5.9 mV,
       and about 12 mV at the east die edge and near the channel's clock
       muxes, against 14.7 mV.
     - moderate
     - The specification states the lower margin. The channel and the
       clock tree's share of power are not derived separately.
     - Sign-off IR of the routed top in both workloads.
     - fixed; closing run 2's top reads 6.4 mV (VDD) and 7.0 mV (VSS) at
       220.3 mW,
       under the 7.6 mV predicted and the review's 12 mV; the channel and the
       clock tree are still not derived separately
   * - 32
     - Minor points of the same review: the floorplan's clearance check uses
       each layer's minimum spacing, not the wide-metal spacing, and skips
       the metal of via stacks; the text gave the M7 pitch as 12.405 um. The
       review also read the M7 pairs as off the tiles' pin middles.
     - minor
     - Pitch corrected. The pairs are centred, since pdngen's offset is the
       centre line of a pair's first strap (checked on the floorplan). The
       clearance check is left as it is, and sign-off's DRC checks the spacing
       in the windows that it draws (160 of 800 at the top).
     - Sign-off DRC of the top.
     - fixed; the sign-off DRC of top run 3 and of closing run 2's top
       passes on its 160 windows
   * - 33
     - The port budgets come from ``at_mean_arrival``, which picks its
       reference register when the constraints are read. The flow's fix
       stages and finish read them before the routed parasitics, sign-off
       after, so the two take different registers: in closing run 2 the flow
       read +2.9 ps of hold on the final top and sign-off -2.1 ps on four
       ``seg_data`` port paths into the crossbar.
     - serious
     - The top's fix stages and finish read the parasitics first (commits
       37893a8, 86ff692). The tile keeps the earlier order until its next
       rebuild, since the new order gives another tile.
     - Sign-off hold of the top at FF in func.
     - fixed at the top; closing run 2's fix stages ran again with the new
       order and its top passes hold at FF (+2.8 ps; the ``seg_data`` paths
       +17.2 ps at SS and passing at FF). The tile's fix stage and finish
       still read the constraints first, which its own sign-off passes with
       12.0 ps of hold to spare.
   * - 34
     - The top's synthesis does not repeat: the same files gave netlists of
       2,251.5 to 2,262.0 um2 in seven runs, also with one thread and without
       address randomization. The design is the same up to ``splitnets``,
       which the top's script runs before the fine step of ``synth``.
     - moderate
     - ``splitnets`` runs after the fine step, as in the tile's script.
       Three runs of the top's synthesis then gave the same netlist
       (2,266.6 um2, with the 4,369 register names of the release netlist).
     - Three runs of ``make top-synth`` into scratch folders give the same
       netlist, and closing run 3's clean build gave it again byte for byte.
     - fixed
   * - 35
     - The shift workload's power and drop were averaged over the whole shift
       test of the bench, which is mostly functional traffic, capture and
       resets (about 42% of the tile's cycles shift), and the top's
       functional peak over a test of which about 1,000 of 3,500 core cycles
       have an idle datapath. The figures labelled shift (tile 5.30 mW, top
       45.6 mW) therefore measured a mix.
     - moderate
     - The benches print ``power_from_ns`` and ``power_to_ns`` around each
       workload's defining activity: the shift loop at both levels, full
       traffic in the functional tests. Sign-off's power takes that window
       (commit 3384f1b). The top's shift run takes each tile's power from the
       tile's shift run, which is now shift alone.
     - Sign-off power and IR of both levels in both workloads.
     - fixed; closing run 6 signs off both levels in both workloads on
       these windows: tile 25.64 mW (0.19%) and 5.89 mW (0.04%), top 225.5 mW
       (0.92% / 1.00%) and 53.5 mW (0.22% / 0.24%), against 0.3% and 2.1%
   * - 36
     - The floorplan put ``scan_clk0`` to ``scan_clk3`` on the west edge,
       beside ``core_clk`` and among the 512 segment pins, where the
       requirement puts test on the south edge. The chip would have had to
       route the four test-controller phases across the segment bus, and
       the phase-offset target, which counts from the block's own pins, does
       not show that cost. The floorplan check required the west edge.
     - moderate
     - The floorplan check asks for the south edge (commit 17997df; it fails
       on the old floorplan). The pins stand on the south edge just east of
       the AHB-Lite pins (commit 9874ed0).
     - Floorplan check of the placed top; clock skew and shift phase
       offsets through the hierarchy (flat timing) and sign-off on the new
       layout.
     - fixed; the floorplan check passes on closing run 4's floorplan, and
       closing run 6 signs off the top with the pins on the south edge.
       Flat timing on it passes in all six runs: skew at most 81.0 ps at SS
       in any domain, phase offsets within 25 ps of nominal
