sandpiper-spm block specification
==================================

sandpiper-spm is the velocity-resolved station-pair matcher of a Level-1 muon
track-finder ASIC. It looks for heavy, slow charged particles. Every core
cycle it takes one detector sector of 16 segment slots, pairs segments of the
inner station with segments of the outer station under eight velocity (beta)
hypotheses, and sends up to six 32-bit track candidates to the track sorter.
It is built in ASAP7 for a core clock of 1.0625 GHz (941 ps) at the SS corner
(0.63 V, 100 C), with full scan and clock gating.

The ports, registers and the exact matching rule are given in the interface
specification (Interface of sandpiper-spm). This page covers the structure:
levels, pipeline, clocking, floorplan and the budgets behind them.

Levels
------

There are two levels. ``spm_tile`` does the pair matching for one beta slice.
It is hardened once and placed eight times. ``spm_top`` holds the crossbar,
the ranking stage, the AHB-Lite bridge, the configuration registers, the
clock multiplexers and the reset synchronizers, and places the eight tiles.

The size parameter is ``N_WINDOWS``, the number of extrapolation windows
(momentum bins) per slice. It lives in the package ``spm_pkg`` because a
hardened block is instantiated without parameter overrides. Throughput is
one sector per cycle at any value. The plan was 2 windows, with about 24,000
cells per tile and 16,000 in the top's own logic. The first synthesis gave
16,511, 29,482 and 42,495 cells per tile for 1, 2 and 3 windows, so
``N_WINDOWS`` stays at 2, the value nearest the plan, and the planned size is
now about 29,500 cells per tile and 15,000 in the top's own logic: 44,500
unique cells and about 251,000 placed. The counts are in the run record
"Tile size against N_WINDOWS".

Data flow
---------

#. The crossbar registers the 512-bit sector, finds the inner and outer
   segments by their station field, ranks them by slot index with prefix
   counts, and compacts them into six inner and six outer segments. Each
   segment is carried with its valid bit, so the tile bus is 12 x 33 = 396
   bits.
#. The bus is broadcast to both rows of tiles. It enters each tile on its
   west edge and leaves on its east edge at the same heights, buffered inside
   the tile, so the gaps between tiles carry only straight wires.
#. Each tile multiplies every inner segment's bend by the coefficient of
   each window, predicts phi at the outer station, tests all 36 pairs in phi
   and in time of flight, scores them and keeps the best outer segment for
   each inner segment.
#. The results run east in the north and south strips to the ranking stage,
   which picks the best slice for each inner segment and builds the
   candidate from the inner segment's phi, bend and quality, which a delay
   line in the north strip has carried alongside.

Pipeline
--------

The latency is fixed by the trigger budget at 16 core cycles at most. We use
14, which keeps two cycles in hand for timing fixes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - 1
     - input registers
     - west strip
   * - 2
     - station match, inner and outer rank of each slot, one-hot selects
     - west strip
   * - 3
     - compaction into 6 + 6 segments, crossbar output register
     - west strip
   * - 4
     - tile input register, with the window registers sampled
     - tiles
   * - 5
     - bend times coefficient for each inner segment and window
     - tiles
   * - 6
     - predicted phi, time-of-flight window edges
     - tiles
   * - 7
     - phi distance and time tests for 36 pairs and each window
     - tiles
   * - 8
     - window tests and pair scores
     - tiles
   * - 9
     - best over windows, best of three outer segments
     - tiles
   * - 10
     - best of six, tile output register
     - tiles
   * - 11
     - ranking input register
     - east strip
   * - 12
     - best of eight slices, first two levels
     - east strip
   * - 13
     - last level, candidate assembly with the delayed inner fields
     - east strip
   * - 14
     - output registers
     - east strip

A sector sampled at the inputs at edge n leaves the output registers at edge
n+13 and is sampled by the track sorter at n+14, so the latency is 14 cycles.
Nothing stalls, so the matcher handles 25 / 0.941 = 26.6 sectors per 25 ns
bunch crossing, against the 24 that the trigger needs (one per sector at 40
MHz times 24 sectors).

The tile samples its window registers at edge 4 together with the sector and
carries each field down to the stage that uses it (coefficient at 5, time
bounds at 6, half-width at 8). A sector is therefore matched wholly under the
old window or wholly under the new one.

Stage budgets
~~~~~~~~~~~~~

We plan with LVT flops. At SS a scan flop (SDFHx1) has 77 to 94 ps of clock
to output in LVT, against 103 to 125 ps in RVT. A stage inside one level then
has:

.. code-block:: text

   941 ps period
   - 30 ps setup uncertainty
   - 94 ps clock to output
   - 25 ps setup
   - 40 ps for 5% derate on about 750 ps of data path and unshared clock
   = about 750 ps of logic and wire

The stages that end at edges 4 and 11 cross between the top and a tile.
Their launch and capture clocks part at ``core_clk``, ahead of the clock
multiplexers, so the derate acts on both insertion delays and costs about 40
ps more. They get 710 ps. RVT flops would leave only about 700 ps inside a
level, and SLVT flops would spend half of the SLVT allowance (32% of cells)
on flops alone.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile is timed alone with budgets at its ports, counted from the mean
clock arrival at its registers. They follow from the budgets of the top:

.. list-table::
   :header-rows: 1

   * - Item
     - Top budget
     - Tile budget
   * - broadcast, crossbar register to the input registers of tiles 3 and 7
     - about 310 um, 400 ps
     - ``seg_in`` arrives at most 500 ps after the clock (94 ps clock to
       output, 400 ps of wire and pass-through, rounded)
   * - tile pass-through
     - 90 ps
     - ``seg_in`` to ``seg_out`` at most 90 ps
   * - results, tile output register to ranking input register
     - up to 300 um, 400 ps
     - ``match`` is valid within 150 ps of the clock at the pin (clock to
       output and the pin buffer), so 400 ps of wire and the setup of the
       ranking register fit in the rest of the period
   * - window registers to the tile input register
     - one cycle
     - ``win_cfg`` arrives at most 500 ps after the clock, like ``seg_in``

The exact figures of the tile's SDC are derived there with the same numbers.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Tile pair k (tiles k and k+4)
     - Top registers
     - Fabric registers
   * - func
     - 0
     - 0
     - core_clk
     - core_clk
     - ahb_hclk
   * - shift
     - 1
     - 1
     - scan_clk k, offset 1.25 ns x k
     - scan_clk0
     - scan_clk0
   * - capture
     - 1
     - 0
     - scan_clk0
     - scan_clk0
     - scan_clk0

Nine clock multiplexers behind one wrapper make this: one for each tile
pair, one for the top's core registers, one for the fabric registers, and a
phase mux ahead of the pair muxes of columns 1 to 3, which passes
``scan_clk k`` while ``scan_en`` is high and ``scan_clk0`` while it is low.
The muxes of tile pair k sit in the channel between tiles k and k+4, whose
clock pins face the channel.

The top's tree is balanced to the tiles' own insertion delay, so that skew in
each domain stays within 100 ps across the hierarchy, and each shift phase
reaches its tiles within 100 ps of its nominal offset. Every branch of
``scan_clk0`` (the top's core registers, the fabric registers and tiles 0 and
4) gets one insertion target, because they form one domain in shift and
capture although the fabric branch is a domain of its own in func.

Capture runs every flop on ``scan_clk0``, so hold between phase groups
never depends on the skew between the scan clock ports. The phase muxes
switch with ``scan_en``, which changes only while the scan clocks are
stopped, so the switch cannot cut a pulse.

Clock gates are kit ICG cells behind a wrapper, with ``scan_en`` on their
test enable. They gate the pipeline data registers by segment valid and the
configuration registers by write. Every gate in front of a register that has
a reset has the reset in its enable, since a synchronous reset acts only on
a clock edge.

The flow's constraints leave ``scan_en`` and ``test_mode`` free, so that
placement and repair see the shift paths through the clock gates. The sign-off
modes hold them by case analysis.

Resets
~~~~~~

The kit's scan flops have no asynchronous reset, so every register takes its
reset synchronously and the clocks run during reset. ``core_rst_n`` passes
through a two-flop synchronizer in the core domain and, separately, in the
fabric domain. ``ahb_hresetn`` is released synchronously to ``ahb_hclk`` as
AHB-Lite defines it, so the fabric registers take it directly and the first
edge that samples it high already accepts a transfer. In the test modes the
synchronizers are bypassed from the port. Minimum lengths and the effect of
each reset are in the interface specification.

Scan
----

Every flop is a scan flop. Our own OpenROAD script swaps each flop for an
SDFH cell of the same threshold voltage after the floorplan and stitches the
chains by location after global placement.

The tile has four chains of equal length. The top's own registers form six
chains, sized to the tile's chain length within 10%, and all of them are in
phase group 0. Group 0 holds tiles 0 and 4 and the top's registers; group k
holds tiles k and k+4. No chain crosses between groups, so none needs a
lockup latch. No chain ends on the first stage of a synchronizer. SDFHx1 has
only an inverted output, so a chain inverts its data once per flop.

The top's chains follow the ring of strips around the tiles. The registers of
one clock net are stitched in one run, and a net of more than 36 registers
(the size of a leaf cluster of the clock tree) in runs of at most 36. Most
hops then stay under one leaf buffer, where hold repair needs no buffer. The
ring is opened at its widest empty stretch, and the five cuts go where they
remove the longest hops and the most changes of clock net. Each top chain has
between 95% and 100% of the tile's chain length, so that all 38 chains lie
within 10% of each other and no top chain lengthens the shift.

Floorplan
---------

.. code-block:: text

   +------+-----------------------------------------------+------+
   |      | north strip: upper results, windows 4-7,      |      |
   |      | inner-field delay line                        |      |
   |  W   +-----------+-----------+-----------+-----------+  E   |
   |      |  tile 4   |  tile 5   |  tile 6   |  tile 7   |      |
   |  x   |  seg ---->|  seg ---->|  seg ---->|  seg ---->|  r   |
   |  b   +---mux0----+---mux1----+---mux2----+---mux3----+  a   |
   |  a   |  seg ---->|  seg ---->|  seg ---->|  seg ---->|  n   |
   |  r   |  tile 0   |  tile 1   |  tile 2   |  tile 3   |  k   |
   |      +-----------+-----------+-----------+-----------+      |
   |      | south strip: lower results, windows 0-3,      |      |
   |      | AHB bridge, reset synchronizers               |      |
   +------+-----------------------------------------------+------+
    segments in (west)    AHB and test (south)    candidates out (east)

The tiles sit in two rows of four. The lower row is in R0 and the upper row
is mirrored (MX), so both rows face the channel between them with their clock
pins and face the die edge with their result pins. The broadcast pins lie in
the half of each tile edge nearest the channel, so the two rows' pins of one
bit are at most about 70 um apart, and the crossbar output register sits at
the channel's height.

The tile outline is set from the first synthesis's cell area with every flop
counted as the SDFHx1 that replaces it, at 62% utilization:

.. code-block:: text

   cells with scan flops  4,016 um2 (2,996 flops at 0.3645 um2)
   core at 62%            6,478 um2, so 80.46 um square
   tile with margins      82.62 um square

The plan assumed about 70 um from 24,000 cells. The core size is fixed in the
tile's settings, so that the top's floorplan does not move with each RTL
change, and the floorplan check fails if the cells outgrow it. The check
judges utilization on this same basis, the synthesized netlist with scan flops
over the core (62.0% at the frozen RTL), and prints beside it the figure after
the floorplan stage has removed the synthesis buffers away from ports (59.7%),
which no target applies to.

The gaps between columns are 4.21 um and the channel between the rows 4.32
um, within the 10 um limit. The east strip is 16.42 um wide, because rows
shorter than 14 um get no taps, and the north and south strips 15.12 um. The
west strip holds the crossbar, which takes 512 segment bits from the west
edge and drives 780 broadcast bits into the pins of tiles 0 and 4 near the
channel. At 16.42 um its vertical layers overflowed global routing by about
17,000 gcell edges, so it is 32.4 um wide. These sizes are whole sites and
rows chosen so that the tiles' pins, which lie on the tile's own M4 and M5
tracks, also lie on the top's. Rows in the column gaps are left empty. The
outline is:

.. code-block:: text

   width  = 32.40 + 4 x 82.62 + 3 x 4.21 + 16.42  = 391.9 um
   height = 15.12 + 2 x 82.62 + 4.32 + 15.12     = 199.8 um
   area   = 0.0783 mm2

The larger tiles lengthen the broadcast to tiles 3 and 7 to about 320 um,
still inside its 400 ps with three pass-throughs of 90 ps, and the results
path from tiles 0 and 4 to the east strip to about 330 um.

Power
-----

Tiles route signals on M1 to M6 and have their supply pins on M6. The top
routes on M1 to M7 and uses M7 over the tiles only for vertical nets. M8 and
M9 carry power from a bump array at 50 um pitch, with VDD and VSS in a
checkerboard, so bumps of one rail are 71 um apart. Each bump is a 20 um pad.
M7 straps join the top's grid to the tiles' M6.

The static IR-drop limit is 3% per rail at 1.25 times the power of each
workload, which is 2.4% at the workload's own power. Drops of the two levels
add, so the limit is shared out: 0.3% inside a tile and 2.1% in the top's
grid. The tile's grid is short and dense, so it gets the small share, and
most of the drop is in the top's M8 and M9 between bumps of one rail.
Sign-off reads the drop at the typical corner, so 2.1% is 14.7 mV of 0.70 V.

Two workloads are signed off, each at both levels:

* functional peak: all 16 slots valid, random data, every cycle;
* shift: random chain data on the four staggered phases.

Grid of the top
~~~~~~~~~~~~~~~

On every layer VDD and VSS run side by side. The technology LEF
states no resistance, so the sheet and cut resistances below are the kit's RC
settings, which sign-off uses too. The kit gives none for M8 and M9, and
sign-off takes M7's figure for them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width (um)
     - Pitch per rail (um)
     - Ohm/sq
     - Vias to the layer below
   * - M9
     - vertical, whole die
     - 2.0
     - 6.0
     - 0.401
     - V8, 306 cuts at 0.114 um pitch, 0.021 ohm
   * - M8
     - horizontal, whole die
     - 2.0
     - 6.0
     - 0.401
     - V7, 182 cuts at 0.078 um, 0.045 ohm
   * - M7
     - vertical, whole die, a pair on each tile's middle
     - 0.544
     - 12.404
     - 0.401
     - V6, 28 cuts at 0.078 um onto a 0.288 um strap or tile pin, 0.29 ohm
   * - M6
     - horizontal, strips, gaps and channel
     - 0.288
     - 2.7 (tile pins 5.4)
     - 0.380
     - V5, 2 cuts, 5.9 ohm
   * - M5
     - vertical, strips, gaps and channel
     - 0.12
     - 2.7
     - 0.463
     - V4, V3 and V2 down to the rail, 2, 2 and 3 cuts, 20.2 ohm
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
     - 1.268, 0.832
     - together 27.9 ohm/um

M8 and M9 carry nothing else, so their straps are as wide as the deck allows
(2 um) at the 1 um spacing that wide metal needs, and each rail covers a
third of each layer. The M7 pitch is a seventh of the tile pitch (86.83 um),
so that one pair straddles every tile's middle. The cut pitches are the
deck's (45 nm between V6 and between V7 cuts of 32 nm, 57 nm between V8 cuts
of 40 nm, which 0.114 um clears with room). pdngen also places an M7 pair in
each column gap, over the M5 and M6 pieces there. The regular pairs leave 7
to 12 um of strip rail at the die edges and beside the outer tile columns fed
from one side, so each of those four ends gets a pair of its own.

The rows along a tile's top and bottom edges are removed over the tile, and
the rows beside a tile end one site short of it. A rail lies half in each row
along its edge, so the rails then keep M2's 18 nm spacing from the tiles'
abstract obstruction instead of reaching 9 nm into it. The floorplan stops if
any grid shape on M1 to M6 comes within its layer's spacing of a tile. The
rows in the channel are fed like those of the strips, by the M5 pairs that
cross it and by one M6 pair along its middle, which meets every M7 pair.

A bump is fed at the three M9 straps of its rail that lie wholly under the
pad, every 2 um along the pad (30 points a bump, 480 a rail), because the
pad's vias cover the whole overlap. These points are sign-off's sources.

Currents and drop
~~~~~~~~~~~~~~~~~

At the functional workload the top draws 238.7 mW (first sign-off of the
routed top), 341 mA per rail, which is 4.36 A/mm2 over 0.0783 mm2. A rail has
16 bumps, so each bump carries 21.3 mA and serves 4,890 um2, a disc of radius
R = 39.5 um. We take each tile at its recorded 27.3 mW, 39 mA per rail.
Sign-off draws it from the middle of each of the tile's 15 M6 pins of a rail,
2.6 mA a pin. The top's own cells then take the remaining 20.6 mW over the
23,700 um2 outside the tiles. That is 1.2 A/mm2 on average, but clock gates
and their neighbours cluster, and the trial below finds 10 A/mm2 in the
densest 12.4 x 6 um patch and 100 uA on the densest 2.7 um of rail.

For M8 and M9 together a rail is a sheet of 3 x 0.401 = 1.20 ohm/sq in
either direction. A bump feeds it over about a 14 x 20 um patch, a disc of
r0 = 9.4 um. With the load spread evenly, the drop from the bump to the edge
of its share is

.. code-block:: text

   1.20 x 21.3 mA / 2 pi x (ln(R / r0) - 1/2)  =  4.1 mV x 0.94  =  3.8 mV

The worst point lies under a bump of the other rail. A tile's current does not
spread, though. It enters at its middle line, and for tiles 2 and 6 that line
lies 24 to 26 um from the bump columns on either side, at the edge of the
bumps' shares. All of a bump's current then crosses the whole radius, so the
half drops out of the bracket and the drop is 4.1 mV x 1.44 = 5.9 mV.

Below M8 each part carries what it collects:

.. list-table::
   :header-rows: 1

   * - Part
     - Current and resistance
     - Predicted (mV)
     - Trial (mV)
   * - M9 and M8 to the farthest cells
     - spread load, as above
     - 3.8
     - 3.8 to 4.0
   * - M9 and M8 to the middle of tiles 2 and 6
     - as above
     - 5.9
     - 5.4 to 5.9
   * - V7, M7 and V6 to the tiles' pins
     - 0.045 + 0.33 (mean M7 to the nearest M8) + 0.29 ohm a pin, 15 pins,
       39 mA
     - 1.7
     - 1.4 to 1.7
   * - V7 and M7 in the strips
     - 0.75 mA a crossing (12.4 x 6 um), 4 um of M7 between M8 straps
     - 0.3
     - 0.1 to 0.2
   * - M6 and V6 in the strips
     - 0.34 mA a strap (12.4 x 2.7 um) fed from M7 at both ends
     - 0.8
     - 0.3 to 0.8
   * - V5 and M5
     - 74 uA a crossing (2.7 x 2.7 um)
     - 0.5
     - 0.1 to 0.2
   * - via stacks and rails
     - 100 uA on 2.7 um of rail, half through each 20.2 ohm stack
     - 2.0
     - 1.0 to 1.3
   * - total at the tiles
     -
     - 7.6 (1.09%)
     - 6.8 VDD, 7.6 VSS
   * - total at the cells
     -
     - 7.4 (1.06%)
     - 6.0 VDD, 5.6 VSS

So we predict about 7.6 mV (1.1%) on either rail against 14.7 mV, with the
tiles of the middle columns and the clock-gate clusters of the strips about
level. The strip parts are upper bounds, because the densest patch of one
size is not under the densest of the next. They grow with the top's own
power. With the tile's 5.4 um between M5 and between M6 straps, a via stack
and its rail carry twice the current over twice the length, and the same sums
give 14.0 mV (2.0%), which leaves no room. So the M5 and M6 straps of the top
stand 2.7 um apart. With the 72 nm spacing that wide metal needs, a pair
takes 10 of the 56 M5 tracks and 13 to 14 of the 42 M6 tracks in each 2.7 um
(18% and 31 to 33%), and the via stacks down to the rails take about 12% of
M3, in the strips and the channel.

Trial
~~~~~

The grid was checked on a placed trial of the top (provisional tile views
from an unfinished tile run, the same pins), with OpenROAD's
``analyze_power_grid`` fed at the bump points above and the kit's
resistances. The tiles drew 27.3 mW each, and the top's cells their power at
default activity, scaled to 20.6 mW in all. The clock muxes' share of the
ideal clock nets was left out before scaling, since the clock tree takes it.
Each part of the drop was read by making the layers above it ideal one group
at a time. ``check_power_grid`` finds both nets in one piece, and all 20,267
instances, the eight tiles among them, have a voltage.

.. list-table::
   :header-rows: 1

   * - Top's cells
     - Tiles
     - VDD
     - VSS
   * - 20.6 mW
     - 27.3 mW each
     - 6.8 mV (0.97%), tile 2
     - 7.6 mV (1.08%), tile 2
   * - 46.7 mW
     - 24.0 mW each
     - 11.5 mV (1.64%), a clock gate in the east strip
     - 9.4 mV (1.34%), a clock gate at the west edge

The second row puts more of the same 238.7 mW into the strips. The strip
parts then scale by 2.3, and the prediction becomes 12.0 mV (1.7%). With the
straps 5.4 um apart and three feed points a strap, the same trial read 1.34%
and 1.24% in the first row and 2.67% and 2.47% in the second.

A review of the grid solved one rail's M8 and M9 as a sheet on a 0.5 um grid
with the same inputs. It finds 7.8 to 9.2 mV on M8 and M9 at tiles 2 and 6,
not 5.9, because the solver ties a rail's pins of one tile to one node, and
about 12 mV in all at the east die edge and near the channel's clock muxes.
The estimate above is therefore low by up to 4 mV, and the margin against
14.7 mV is about 2.5 mV, not 7. The review also found the strips' ends fed
from one side, which the end pairs above fix. It read the M7 pairs as lying
off the tiles' pin middles, but pdngen's offset is the centre line of a
pair's first strap, so they are centred (the pair at tile 0's middle, 73.71
um, spans 73.125 to 74.285 um on the floorplan). Sign-off's reading on the
routed top decides. (This section gave 7.8 to 7.9 mV and the design review 7.8
to 9.2 mV for the same sheet solution; its working was not kept, so the wider
range stands.)

Sign-off
~~~~~~~~

The sign-off of closing run 2's top (release 1.0) reads the drop at 220.3
mW in the functional workload, worst at tile 6: 6.44 mV (0.92%) on VDD and
7.00 mV (1.00%) on VSS. That is under the 7.6 mV (1.09%) that the sum above
gives at the tiles, and under the review's 12 mV, at 220.3 mW against the
238.7 mW that the sum takes. In the shift workload (45.6 mW) it reads 0.20%
and 0.21%. So the grid keeps about half of the top's 2.1% in hand. (Top run
3 read 6.4 and 7.0 mV at 220.1 mW.)

RTL freeze
----------

The RTL is frozen at commit 734daee, the change that runs every tile on
``scan_clk0`` in capture. Line and branch coverage of the top and the tile
are both 100% there. Later RTL changes need a reason from a report, a review
or a failing test, and each is entered in the design review.

At the frozen RTL the tile is 82.62 um square from its cell area at 62%
utilization (the floorplan section above), and the die outline that the
floorplan needs around eight such tiles is:

.. code-block:: text

   width   391.93 um   (west strip 32.40, four tiles, three gaps of 4.21, east strip 16.42)
   height  199.80 um   (south strip 15.12, two tiles, channel 4.32, north strip 15.12)
   area    0.0783 mm2

Targets
-------

The targets and the measured results are in the README, each with the run
that measured it.
