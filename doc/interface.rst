Interface of sandpiper-spm
==========================

The matcher takes one detector sector on every core clock cycle and returns
up to six track candidates fourteen cycles later. Configuration and status
registers sit behind an AHB-Lite slave on the fabric clock. This page gives
everything that can be seen at the ports of ``spm_top`` and of the hardened
tile ``spm_tile``, so that a testbench can be written from it alone.

Top-level ports
---------------

All data ports are active high unless the name ends in ``_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 941 ps; its period must not exceed that of ``ahb_hclk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous, scan_clk0 in the test modes
     - core domain reset, active low
   * - ``seg_valid``
     - in
     - 16
     - core_clk
     - one valid bit per slot
   * - ``seg_data``
     - in
     - 512
     - core_clk
     - slot s in bits 32s+31 to 32s
   * - ``cand_valid``
     - out
     - 6
     - core_clk
     - one valid bit per inner segment
   * - ``cand_data``
     - out
     - 192
     - core_clk
     - candidate i in bits 32i+31 to 32i
   * - ``ahb_hclk``
     - in
     - 1
     -
     - fabric clock, 4 ns, asynchronous to core_clk
   * - ``ahb_hresetn``
     - in
     - 1
     - ahb_hclk
     - fabric domain reset, active low, released synchronously to ahb_hclk
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - ahb_hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - ahb_hclk
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - selects the scan clocks and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - shift enable, and test enable of every clock gate
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     -
     - the four shift phases, 5 ns
   * - ``scan_in``, ``scan_out``
     - in, out
     - 38 each
     - the chain's phase
     - one bit per scan chain

Scan chain c, for c below 32, belongs to tile c/4 (chain c mod 4 inside it)
and to phase group (c/4) mod 4. Chains 32 to 37 hold the top's own registers
and belong to phase group 0. Before scan insertion the RTL passes the tile
chains through to the tiles and drives the top's own ``scan_out`` bits low.

Field layouts
-------------

Segment word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - phi
     - azimuth inside the sector, unsigned
   * - 19:12
     - bend
     - bending angle, two's complement
   * - 26:20
     - time
     - arrival time, unsigned
   * - 29:27
     - quality
     - segment quality, unsigned, 7 is best
   * - 31:30
     - station
     - 0 inner station, 1 outer station, 2 and 3 not matched here

A slot whose ``seg_valid`` bit is low is ignored whatever its data.

Window register
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - coef
     - bend coefficient, two's complement
   * - 18:10
     - half_width
     - phi half-width, unsigned
   * - 24:19
     - tof_lo
     - lower time-of-flight bound, unsigned
   * - 30:25
     - tof_hi
     - upper time-of-flight bound, unsigned
   * - 31
     - parity
     - stored parity, read only (see below)

Match word (tile output, 12 bits per inner segment)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - window index
   * - 4:2
     - outer index (0 to 5)
   * - 10:5
     - score
   * - 11
     - valid

Inner segment i uses bits 12i+11 to 12i of ``match``. When valid is 0 the
other fields are 0.

Candidate word
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - phi of the inner segment
   * - 19:12
     - bend of the inner segment
   * - 22:20
     - quality of the inner segment
   * - 25:23
     - beta slice (0 to 7)
   * - 31:26
     - score

When ``cand_valid[i]`` is 0, candidate i is 0.

Matching
--------

Each sector is matched as follows. The RTL is pipelined differently, but
its outputs equal this description bit for bit.

Crossbar
~~~~~~~~

Slots with ``seg_valid`` high and station 0 are inner segments, and those
with station 1 are outer segments. The inner segments take inner positions
0 to 5 in order of rising slot index, and the outer segments likewise. If a
sector holds more than six inner segments, those in the lowest six slot
indices are kept and the rest are dropped and counted in ``INNER_DROPS``.
Outer segments are handled the same way and counted in ``OUTER_DROPS``.
Positions left over are invalid.

Pair test in one slice
~~~~~~~~~~~~~~~~~~~~~~

Slice s (0 to 7) holds ``N_WINDOWS`` window registers, w = 0 to
``N_WINDOWS`` - 1. For inner segment i, outer segment j and window w, with
all arithmetic in full precision (no wrap and no saturation):

.. code-block:: text

   product    = bend_i * coef_w                       (signed)
   predicted  = phi_i + floor(product / 16)
   distance   = | phi_j - predicted |
   in_time    = time_i + tof_lo_w <= time_j <= time_i + tof_hi_w
   pass       = valid_i and valid_j and in_time and distance <= half_width_w
   closeness  = (distance <= floor(half_width_w / 4))
              + (distance <= floor(half_width_w / 2))
              + (distance <= half_width_w - floor(half_width_w / 4))
   score      = 4 * (quality_i + quality_j) + closeness

The score is a 6-bit value from 0 to 59. For each inner segment the tile
keeps the passing pair with the highest score. A tie goes to the lower outer
index, and then to the lower window index. If no pair passes, the match is
invalid.

Ranking
~~~~~~~

For each inner segment the top keeps the valid match with the highest score
over the eight slices. A tie goes to the lower slice. The candidate carries
the inner segment's phi, bend and quality, the slice and the score. If no
slice has a valid match, the candidate is invalid.

Timing at the ports
-------------------

A sector that is sampled at the input ports at core_clk edge n appears at
the output ports just after edge n+13, and is held there until edge n+14, at
which the track sorter samples it. The latency is therefore 14 cycles, within
the limit of 16. Nothing stalls, so a new sector can be presented at every
edge. At 941 ps the matcher handles 25 / 0.941 = 26.6 sectors per 25 ns
bunch crossing, against 24 required.

Port budgets count from the mean arrival of the clock at the port registers.
Segment inputs arrive at most 420 ps after that edge, candidates must be
sampled no earlier than 375 ps before the next one, and AHB inputs and
outputs have 2 ns each. The chip's clock tree must deliver ``core_clk`` to
the matcher's port registers and to its neighbours' registers at the same
time, within the skew that the chip budgets. The insertion delay inside the
matcher is not part of these budgets.

In the test modes the tester drives every input 2.5 ns after the edge of its
phase, give or take 1.25 ns, and samples every output 2.5 ns before the next
edge. Scan inputs and outputs belong to the phase of their chain, and all
other ports to ``scan_clk0``.

Registers
---------

The registers are read and written over AHB-Lite with word accesses.
Addresses are byte addresses in ``ahb_haddr[11:0]``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000 + 16s + 4w
     - WIN[s][w]
     - read/write
     - none
     - window w of slice s, for s = 0 to 7 and w below ``N_WINDOWS``
   * - 0x080
     - CTRL
     - read/write
     - 0
     - bit 0 PARITY_CHECK_EN, bit 1 PARITY_INJECT
   * - 0x084
     - PARITY_STATUS
     - read, write 1 to clear
     - 0
     - bit 4s+w set when WIN[s][w] fails its parity check
   * - 0x088
     - INNER_DROPS
     - read, write clears
     - 0
     - inner segments dropped, bits 15:0, saturating at 65535
   * - 0x08C
     - OUTER_DROPS
     - read, write clears
     - 0
     - outer segments dropped, bits 15:0, saturating at 65535
   * - 0x090
     - ID
     - read only
     - constant
     - bits 1:0 hold ``N_WINDOWS``

Unused bits read as 0, and writes to them are ignored. A write to ID is
ignored and answered OKAY.

Window registers
~~~~~~~~~~~~~~~~

A write stores ``hwdata[30:0]`` and, in bit 31, the even parity of those
bits (the XOR of bits 30 to 0), so that an intact register reads back with
an even number of ones. ``hwdata[31]`` is ignored. Window registers have no
reset, so they keep their values through a core reset, and they hold
unknown or scan data after power-up until software writes them.

If PARITY_INJECT is set, the next write to any window register stores the
inverted parity, and PARITY_INJECT clears in the same cycle. This lets a
test show that a parity error is detected.

While PARITY_CHECK_EN is set, every window register is checked on every core
cycle, and a register whose 32 bits hold an odd number of ones sets its bit
in PARITY_STATUS. The bits are sticky until cleared by writing ones to them.
Parity is not checked while PARITY_CHECK_EN is 0, because unwritten
registers hold random parity after power-up.

Counters
~~~~~~~~

For each sector the crossbar adds the number of inner segments beyond six to
INNER_DROPS, and the number of outer segments beyond six to OUTER_DROPS. The
drops of a sector sampled at the input ports at core_clk edge n are counted
at edge n+2. A counter stops at 65535. A write to a counter clears it.

Where requests meet
~~~~~~~~~~~~~~~~~~~

The AHB port has one master, so two register transfers never overlap. The
cases below are where a transfer meets the hardware's own updates.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Window write during traffic
     - The register takes the write at one core_clk edge w during the
       transfer's wait states. Every sector sampled at the input ports at
       edge w-2 or later is matched wholly under the new value, and every
       earlier sector wholly under the old value.
   * - PARITY_STATUS clear and a new error in the same cycle
     - The bit stays set.
   * - Counter read or clear during traffic
     - The read or clear is carried out at one core_clk edge r during the
       transfer's wait states. A read returns the drops of the sectors
       sampled at the input ports up to edge r-3. After a clear the counter
       holds the drops of the sector sampled at edge r-2, and counts on from
       there.
   * - Write to CTRL setting PARITY_CHECK_EN
     - Checking starts on the cycle after the write, so a register that is
       already bad sets its status bit one cycle after the write.
   * - Write with PARITY_INJECT set
     - The window register stores inverted parity and PARITY_INJECT clears
       at the same edge. With checking on, the status bit is set one cycle
       later.
   * - Transfer and a core reset
     - See Resets below.

AHB-Lite behaviour
------------------

The slave takes an address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. IDLE and BUSY transfers, and cycles without
``ahb_hsel``, get a zero-wait OKAY.

Only aligned word accesses (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0) to a
mapped address are carried out. Every other size, an unaligned address or an
unmapped address is answered with a two-cycle ERROR response and has no
effect: in the first cycle ``ahb_hreadyout`` is low and ``ahb_hresp`` high,
in the second both are high.

A valid transfer is passed to the core clock domain by a four-phase request
and acknowledge, each through a two-flop synchronizer, and ``ahb_hreadyout``
stays low until the handshake has completed, request and acknowledge both
low again. In functional mode, with the core running, a transfer takes 7
wait states when every synchronizer resolves at its first edge, and at most
11 otherwise. In capture a transfer takes 13 wait states. A transfer whose
address phase comes within four cycles after a fabric reset, that is, is
sampled before the fourth edge after the first edge that samples
``ahb_hresetn`` high, takes up to 3 more in functional mode and up to 4 more
in capture; a transfer that starts later takes 7 (13 in capture) again. Such
a transfer waits because the bridge lets four cycles of its clock (ahb_hclk
in functional mode, scan_clk0 in the test modes) pass after the reset before
it raises any request, so that a late acknowledge of an abandoned request is
never taken for a new one. Write
data and read data are held stable while the request or acknowledge is high.
The request for a new transfer is raised only once the acknowledge of the
previous one has been seen low.

``ahb_hrdata`` shows the bridge's read data register. It is 0 after a fabric
reset, takes the word read when a read completes with OKAY, and holds its
value otherwise. ``ahb_hresp`` is low except during an ERROR response.
``ahb_hreadyout`` is high during and after reset.

Resets
------

Both resets are active low. The kit's scan flops have no asynchronous reset,
so every register takes its reset synchronously, and the clocks must run
while a reset is asserted. Only control registers are reset: valid bits, the
handshake, CTRL, PARITY_STATUS and the counters. Datapath registers and the
window registers are not.

Core reset
~~~~~~~~~~

``core_rst_n`` may fall and rise at any time. It passes through a two-flop
synchronizer on the core clock. If it falls between core_clk edges E0 and
E1, the core registers take their reset values at edge E3. If it rises
between edges E0 and E1, the core registers are still reset at edge E2 and
run from edge E3. Sectors sampled at E1 and E2 are dropped, and the first
sector accepted is the one sampled at E3. While the core is in reset,
``cand_valid`` and ``cand_data`` are 0 and no sector is accepted.

The core reset is also passed through a two-flop synchronizer on the fabric
clock. While the fabric side sees it asserted, the bridge drops its request,
ignores the acknowledge, and answers every transfer to a register with
ERROR, including one already in its wait states. After its own reset the
core side accepts a request only once it has seen the request low, so no
transfer is carried out twice. A write answered with OKAY has taken effect
exactly once. A write answered with ERROR because of a core reset has taken
effect once before the reset, or not at all. CTRL, PARITY_STATUS and the
counters therefore end at their reset values either way, and only a window
register, which keeps what it holds through the reset, can keep the write. A
read answered with ERROR returns no data.

The minimum length of ``core_rst_n`` is 16 ns (four ahb_hclk cycles) in
functional mode. This covers the core synchronizer's three edges and lets
the fabric side see the reset and abandon its handshake.

Fabric reset
~~~~~~~~~~~~

``ahb_hresetn`` is released synchronously to ``ahb_hclk``, as AHB-Lite
defines, so the bridge takes it without a synchronizer. Its registers are
reset at every edge of the bridge's clock that samples it low, and the first
edge that samples it high already accepts an address phase. Its minimum
length is one cycle of that clock, ahb_hclk in functional mode and
``scan_clk0`` in the test modes. A fabric reset abandons any handshake under
way: the request drops and the core side drops its acknowledge. The core
registers and the sector traffic are not affected.

The bridge raises the request of a transfer at the first edge of its clock
after the edge that samples the address phase. After a fabric reset no
request rises before the fourth edge after the first edge that samples
``ahb_hresetn`` high, and a request rises only once the previous transfer's
acknowledge is seen low. A write that a fabric reset cuts short
has taken effect once if the first edge that samples ``ahb_hresetn`` low
comes after the edge that raised its request, and not at all otherwise.
These edges are of ``ahb_hclk`` in functional mode and of ``scan_clk0`` in
capture.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Each reset acts as described above. After both have ended, the first
transfer completes once the core has left reset, as seen through the fabric
side's synchronizer.

Core reset in the test modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the test modes both reset synchronizers are bypassed. ``core_rst_n`` goes
straight to the core registers, the bridge and the tiles' ``rst_n``. The test
controller drives it against ``scan_clk0`` like the other functional inputs,
so it changes 1.25 to 3.75 ns after a rising edge of ``scan_clk0``.

In capture every register runs on ``scan_clk0``, including the bridge, so the
reset is taken at the next rising edge and the controller may change it in
every period. In shift every flop loads its scan input, so ``core_rst_n`` has
no effect there. The constraints still time it in shift, because the tiles'
timing views keep the arc to ``rst_n``. For tiles 0 and 4 the path ends at
the next ``scan_clk0`` edge, 5 ns after the launching edge. For tiles k and
k+4, with k from 1 to 3, it ends at the first edge of scan_clk k after that,
5 ns plus 1.25 ns times k after the launching edge.

When capture goes on after the reset, with register transfers or sector
traffic, ``core_rst_n`` must be low across at least two rising edges of
``scan_clk0``. A reset driven low after edge E0 is then taken at E1 and E2
and may rise only after E2. The sector path needs only the first of these
edges, since every valid bit takes its reset at each of them. The register
handshake needs both.

Neither synchronizer of the handshake is reset by ``core_rst_n``. These are
the request synchronizer in the core registers
(``u_config_regs.u_request_sync``) and the acknowledge synchronizer in the
bridge (``u_ahb_bridge.u_ack_sync``), and the request synchronizer sets the
minimum. At the first reset edge the bridge answers any transfer under way
with ERROR and drops the request, and the core registers clear their
acknowledge and the flag (``armed``) that lets them carry out a request.
After the reset the flag is set again at the first edge where the request
synchronizer shows the request low. That synchronizer lags the request by
two edges. If the bridge raised the request at the edge just before a
one-edge reset, the synchronizer's second stage still shows the low from
before the rise when the reset ends, while its first stage holds the high.
The core then sets the flag and carries out the abandoned transfer one edge
later. Its acknowledge passes through the acknowledge synchronizer while the
bridge already waits on the next transfer, which takes it as its own. In the
example below the bridge takes a transfer at E0 and raises its request at
E1, and ``core_rst_n`` is low at E2 only. The table gives ``core_rst_n`` as
each edge samples it and every register as it is after the edge, with the
synchronizers' first stage before their second.

.. list-table::
   :header-rows: 1

   * - Edge
     - ``core_rst_n``
     - Bridge state
     - Request
     - Request synchronizer
     - ``armed``
     - Acknowledge
     - Acknowledge synchronizer
   * - E1
     - 1
     - WAIT_ACK
     - 1
     - 0, 0
     - 1
     - 0
     - 0, 0
   * - E2
     - 0
     - ERROR_FIRST
     - 0
     - 1, 0
     - 0
     - 0
     - 0, 0
   * - E3
     - 1
     - ERROR_SECOND
     - 0
     - 0, 1
     - 1
     - 0
     - 0, 0
   * - E4
     - 1
     - LAUNCH
     - 0
     - 0, 0
     - 1
     - 1
     - 0, 0
   * - E5
     - 1
     - WAIT_ACK
     - 1
     - 0, 0
     - 1
     - 0
     - 1, 0
   * - E6
     - 1
     - WAIT_ACK
     - 1
     - 1, 0
     - 1
     - 0
     - 0, 1
   * - E7
     - 1
     - WAIT_RELEASE
     - 0
     - 1, 1
     - 1
     - 0
     - 0, 0

The abandoned transfer is carried out at E4. The bridge takes the next
address phase at E4 and raises its request at E5 with both acknowledge
stages low, so it keeps its own rule. At E7 it sees the stray acknowledge.
At E8 it loads its read data register and raises ``ahb_hreadyout``, at the
same edge at which the core first carries the new transfer out, so a read
returns the word of the read before it. A transfer that follows straight
away is paired with the acknowledge of the one before in the same way. The
testbench's capture reset sweep, which runs in capture within its shift
test, fails like this with a reset of one edge that starts at the edge after
the first request rises.

With a reset at E2 and E3 the synchronizer's second stage shows the high at
E4, so the flag stays clear, and it is set at E5 from the low that the
bridge drove after E2. From then on the synchronizer holds only values from
after the drop, whatever state the handshake was in when the reset came. The
acknowledge synchronizer needs nothing from the reset length. The core drops
its acknowledge at the first reset edge, and the bridge raises a new request
two edges after that at the earliest, and only with the synchronizer's
output low. By then the first stage holds an acknowledge from after the
reset, so a stale one can only delay the request.

A scan pattern with a single capture pulse may drive ``core_rst_n`` low or
high at that pulse, so a reset of one edge is allowed there. Nothing runs on
after the pulse, and the captured state is only shifted out and compared.
The two-edge minimum applies to runs of capture pulses in which transfers
or sectors continue after the reset.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Tiles k and k+4
     - Top core registers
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
     - scan_clk k, offset 1.25 ns times k
     - scan_clk0
     - scan_clk0
   * - capture
     - 1
     - 0
     - scan_clk0
     - scan_clk0
     - scan_clk0

In functional mode the scan clocks may run or stay low: the clock
multiplexers are static, so running scan clocks have no effect.

``test_mode`` and ``scan_en`` are static within a mode. The test controller
changes them only between modes, and at least one scan clock period (5 ns)
before the next active edge of any clock of the block. The tile's placement
constraints rely on this, since they time ``scan_en`` against the 941 ps core
clock.

In capture mode the test controller drives the four phases aligned, and
every tile takes ``scan_clk0``: the pair clock muxes select it while
``scan_en`` is low. The skew between the scan clock ports therefore meets no
capture path, and ``scan_clk1`` to ``scan_clk3`` need not toggle in capture.

In shift mode each chain shifts on its own phase. A scan flop's output is
inverted from its scan input, so every chain inverts or not according to the
number of flops in it. "Scan stagger and chains", section "Chains", gives
the length and inversion of each chain of the signed-off layout, and where
the order of every chain is written.

Tile ports
----------

``spm_tile`` is hardened once and placed eight times. Its ports are
synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - clock of the tile pair's mux
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's synchronizer, or
       ``core_rst_n`` directly in the test modes
   * - ``seg_in``
     - in
     - 396
     - six inner then six outer segments, segment n in bits 33n+32 to 33n,
       valid in bit 33n+32
   * - ``seg_out``
     - out
     - 396
     - ``seg_in`` passed through, buffered, to the east neighbour
   * - ``win_cfg``
     - in
     - 31 times ``N_WINDOWS``
     - window w in bits 31w+30 to 31w
   * - ``match``
     - out
     - 72
     - one match word per inner segment
   * - ``scan_en``
     - in
     - 1
     - shift enable and clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the tile's four chains

The tile samples ``seg_in`` and ``win_cfg`` together at one edge and drives
``match`` six edges later from its output register. ``seg_out`` equals
``seg_in`` with no register between them.
