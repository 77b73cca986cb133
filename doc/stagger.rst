Scan stagger and chains
=======================

sandpiper-spm shifts its scan chains on four clock phases, ``scan_clk0`` to
``scan_clk3``, 5 ns each and 1.25 ns apart. Each phase shifts one tile pair,
so the shift edges of the eight tiles fall at four times in each period
instead of one, and the peak current of shift is spread accordingly. Capture
runs every flop on ``scan_clk0``. This note is for the test engineer who
writes the patterns and for the integrator who wires the scan clocks.

Phases
------

A tile pair is tile k and tile k+4, the two tiles of column k, which face
each other across the channel. Their clock mux sits in the channel under
their clock pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Rising edge in the 5 ns period
     - Shift
     - Capture
   * - ``scan_clk0``
     - 0 ns
     - tiles 0 and 4, the top's core registers, the fabric registers
     - every flop of the block
   * - ``scan_clk1``
     - 1.25 ns
     - tiles 1 and 5
     - nothing
   * - ``scan_clk2``
     - 2.5 ns
     - tiles 2 and 6
     - nothing
   * - ``scan_clk3``
     - 3.75 ns
     - tiles 3 and 7
     - nothing

The shift constraints take every phase with a 50% duty cycle. Phase 0
carries the top's own registers on top of its two tiles, so its edge is the
heaviest of the four.

Capture on scan_clk0
--------------------

In capture the tiles exchange data with the top. The top's configuration
registers drive ``win_cfg``, the crossbar drives ``seg_in`` and the ranking
stage takes ``match``. If tile pair k captured on its own phase, the hold of
these paths would depend on the skew between the scan clock ports, which the
test controller drives on separate nets. The first attempt allowed 100 ps
between the ports. It needed 23.75% of the top's cell area in hold buffers
and still missed hold by 82.5 ps after the clock tree (Design review,
finding 15).

So a phase mux ahead of the pair muxes of columns 1 to 3 passes
``scan_clk k`` only while ``scan_en`` is high, and ``scan_clk0`` while it is
low. In capture every flop runs on ``scan_clk0``, and ``scan_clk1`` to
``scan_clk3`` need not toggle. The phase mux is a plain static mux, so
``scan_en`` must change only while the scan clocks are stopped.

Chains
------

There are 38 chains. Chain c below 32 is chain c mod 4 of tile c/4, and
chains 32 to 37 hold the top's own registers. All scan pins are on the south
edge on M5. The pins of tile pair k lie within 4 um of x = 73.7, 148.5, 259.4
and 334.2 um for k = 0 to 3, and those of chains 32 to 37 lie in the west
strip between x = 1.0 and 31.4 um, beside ``core_rst_n``, ``test_mode`` and
``scan_en``.

.. list-table::
   :header-rows: 1

   * - Phase
     - Chains (``scan_in[c]``, ``scan_out[c]``)
     - Registers
     - Flops per chain
   * - ``scan_clk0``
     - 0 to 3, 16 to 19
     - tiles 0 and 4
     - 749
   * - ``scan_clk0``
     - 32 to 37
     - the top's own registers
     - 714 to 741 in closing run 2
   * - ``scan_clk1``
     - 4 to 7, 20 to 23
     - tiles 1 and 5
     - 749
   * - ``scan_clk2``
     - 8 to 11, 24 to 27
     - tiles 2 and 6
     - 749
   * - ``scan_clk3``
     - 12 to 15, 28 to 31
     - tiles 3 and 7
     - 749

The tile's four chains have 749 flops each in closing run 2 (the scan
structure check), and the same tile is placed eight times. The top's own
chains in closing run 2 have 729, 734, 727, 724, 714 and 741 flops (chains
32 to 37). The top's stitch keeps every top chain between 95% and 100% of the tile's chain length,
so no top chain lengthens the shift, and a load or unload takes 749 shift
edges.

Every flop is an SDFH cell (x1 to x4), whose only output is inverted, so a chain of odd
length inverts its data. The tile chains invert, and of the top's own chains
32, 34 and 37 invert in closing run 2 (the order, and so the lengths, come
from placement and can change from one layout to the next). The tester inverts
the expected data of an inverting chain. The scan structure check (``make
scan-checks``) writes the order of every chain, traced from its ``scan_in``
in the final database, to ``build/spm_tile/scan_order.tsv`` and
``build/spm_top/scan_order.tsv``, and ``make handoff`` copies both. The top's
file names each tile's chain by its ``scan_in`` pin, whose order is the
tile's file.

The shift simulation (``make scan-checks``) passes on all four chains of
closing run 2 and on all 38 chains of its top with the tile's netlist in each
tile, with random, all-zeros and all-ones patterns.

No chain crosses a phase
~~~~~~~~~~~~~~~~~~~~~~~~

A chain that passed from one phase to a later one would have its data taken
1.25 ns after launch, in the same shift cycle, and would lose a bit unless a
lockup latch held it. Every chain therefore stays in its phase group, so none
needs a lockup latch. Because the top's own registers all run on
``scan_clk0``, their six chains are all in group 0.

It also means that no path between two phases carries data in shift. The
shift constraints bound such paths by one scan period without the clocks'
latency, and the chains' own hold checks stay inside one phase.

Shift and capture timing
------------------------

The tile is signed off alone on its ``clk`` with a 5 ns period in shift and
capture, and the figures hold for each of its eight places. Closing run 2 reads
+4062.2 ps of setup at SS in both modes, and hold of +13.8 ps at SS, +12.0
ps at TT and +12.6 ps at FF, the same as in functional mode; closing runs 4
and 6 sign off the same tile layout with the same slack.

At the top, the table gives the worst slack of the top's sign-off in
closing run 6 (runs/closing-run-6.rst) in each phase group, taken from its
per-endpoint timing tables by ``make top-phase-slack``
(``scripts/phase_slack.py``). Group k holds the pins of tiles k and k+4 and
the ``scan_out`` ports of their chains. Group 0 also holds the top's own
registers, chains 32 to 37 and the functional outputs. The paths inside the
tiles are the tile's.

.. list-table::
   :header-rows: 1

   * - Group
     - Shift setup (SS)
     - Shift hold (FF)
     - Capture setup (SS)
     - Capture hold (FF)
   * - 0
     - +302.8 ps
     - +3.0 ps
     - +302.8 ps
     - +3.0 ps
   * - 1
     - +1574.1 ps
     - +422.7 ps
     - +477.4 ps
     - +13.6 ps
   * - 2
     - +1512.6 ps
     - +434.9 ps
     - +418.0 ps
     - +47.7 ps
   * - 3
     - +1526.1 ps
     - +440.4 ps
     - +304.9 ps
     - +88.5 ps

FF is the worst hold corner in every group. The +3.0 ps of group 0 is the D
pin of a window register in the configuration registers
(``u_config_regs.g_slice[2].g_window[0].value[20]_reg/D``); functional mode
reads +4.0 ps of hold at FF. The worst setup of group 0 is the enable of a
clock gate in the configuration registers. In capture the worst setup of
groups 1 to 3 is at the tiles' ``rst_n`` pins, and the worst hold is on
``win_cfg`` from the top's configuration registers, the paths that capture
on ``scan_clk0`` keeps clear of the port skew. In shift the worst setup and
hold of those groups are at their ``scan_out`` ports, which the tester
samples in the last 2.5 ns of the phase's period.

The top of closing run 6 passes sign-off's timing in shift and capture at
every corner. The own check of the phase offsets at the tiles (flat timing)
finds phases 1 to 3 at +2.8, +20.9 and +24.6 ps from their nominal 1.25, 2.5
and 3.75 ns at SS, and at -2.5, +11.2 and +16.4 ps at FF (the worse of each
phase's two tiles), against a limit of 100 ps. The same check finds the
skew of ``scan_clk0`` at 81.0 ps in shift and in capture at SS, against 100
ps. The four scan clock pins stand on the south edge.

Power in shift
--------------

Sign-off takes each workload's power over its defining activity: in shift,
the shift loop of the bench alone, and in the functional workload the
stretch of full traffic. On those windows the tile draws 5.89 mW in the
shift workload against 25.64 mW in the functional one, and its static drop
is 0.04% against 0.19%. The top, with each tile at the power of its own run
in the same workload, draws 53.5 mW in shift against 225.5 mW, and its drop
is 0.22% on VDD and 0.24% on VSS against 0.92% and 1.00%, with a limit of
2.1% (closing run 6). The figures of both workloads are tabled in the
Integration notes, section "Results".

The stagger does not change these figures. Sign-off's drop is static, from
the mean power over the workload, and spreading the edges leaves the mean
as it is. What the stagger lowers is the peak current at each edge, because
an edge switches the flops and clock trees of two tiles instead of eight,
with the top's registers on phase 0. Sign-off does not analyse that peak,
and no dynamic analysis of it has been run.

Test controller sequence
------------------------

The clock muxes are static, and ``test_mode`` and ``scan_en`` may change only
while every clock of the block is stopped low, at least 5 ns (one scan
period) before the next rising edge of any clock.

#. Entering test. Stop ``core_clk`` and ``ahb_hclk`` low, with the four scan
   clocks low. Set ``test_mode`` to 1 and ``scan_en`` to 1.
#. Shift. Run the four phases at 5 ns, ``scan_clk k`` rising 1.25 ns times k
   after ``scan_clk0``, for 749 edges to load or unload every chain. Drive
   ``scan_in[c]`` 2.5 ns after the rising edge of chain c's phase, give or
   take 1.25 ns, and sample ``scan_out[c]`` in the last 2.5 ns before that
   phase's next rising edge. ``core_rst_n`` has no effect in shift and is
   best held steady.
#. To capture. Stop the four phases low and set ``scan_en`` to 0.
#. Capture. Pulse ``scan_clk0``. ``scan_clk1`` to ``scan_clk3`` may stay low.
   Drive the functional inputs and ``core_rst_n`` 1.25 to 3.75 ns after the
   rising edge of ``scan_clk0``, and sample the functional outputs in the
   last 2.5 ns before its next rising edge. After the capture pulse every
   chain, whatever its phase, shows its first bit on ``scan_out`` timed to
   ``scan_clk0``.
#. Back to shift. Stop ``scan_clk0`` low, set ``scan_en`` to 1 and continue
   at step 2.
#. Leaving test. Stop the scan clocks low, set ``scan_en`` and ``test_mode``
   to 0, start ``core_clk`` and ``ahb_hclk`` and reset the block as in
   functional mode (Integration notes, section "Resets"). The window
   registers then hold scan data until software writes them.

In the test modes the reset synchronizers are bypassed and ``core_rst_n``
acts at the next rising edge of ``scan_clk0``. A single capture pulse may
carry a reset of one edge. When capture goes on with register transfers or
sectors after the reset, ``core_rst_n`` must be low across at least two
rising edges of ``scan_clk0`` (Interface of sandpiper-spm, section "Core
reset in the test modes"). ``ahb_hresetn`` must be low for at least one
``scan_clk0`` cycle.

Skew between the scan clock ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's timing sets no limit on the skew between the four scan clock
ports. In capture only ``scan_clk0`` reaches a flop. In shift no timed path
carries data from one phase to another, and the ports of each chain are
timed against that chain's own phase, so the tester only has to keep each
chain's drive and strobe windows against its own phase port. Skew does change
how well the edges are spread, since the stagger assumes the nominal 1.25 ns.
The shift constraints still time ``core_rst_n`` into tiles k and k+4 against
the nominal offset of phase k, although that path has no effect in shift.
