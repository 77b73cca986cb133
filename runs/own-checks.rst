The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made to fail
it, to show that it can. The bad inputs were scratch copies under build/,
and none of them is kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Checks after global placement (``make tile-gpl``)
     - the flow SDC with ``set_false_path -from [get_ports no_such_port]``
       added
     - ``GPL CHECK FAIL: constraints that match nothing or do not read``,
       ``[WARNING STA-0366] port 'no_such_port' not found.``, make exits 2
   * - Checks after global placement (``make tile-gpl``)
     - the tile's budgets without the output delays of ``match``
     - ``GPL CHECK FAIL: unconstrained endpoints, unclocked registers or
       loops``, ``Warning: There are 66 unconstrained endpoints.``, make
       exits 2
   * - Four-state reset simulation (``scripts/reset_xcheck.sh``)
     - ``+skip_reset``, so that neither reset is asserted
     - ``XCHECK FAIL CTRL read: resp 0 data xxxxxxxx``, exit 1
   * - Tile floorplan check (``make tile-check-floorplan``)
     - a copy of the tile's settings with ``seg_in`` on the east edge
     - ``FAIL: PIN_SIDES puts seg_in on the 'east' edge, the target is
       west``, exit 1
   * - Tile floorplan check (``make tile-check-floorplan``)
     - the routed tile's netlist as ``CHECK_SYNTH`` in place of the
       synthesized one (utilization on the outline's basis, scan flops
       counted)
     - ``FAIL: utilization at floorplan 68.7%, the target is 62% within 2``,
       exit 1
   * - Top floorplan check (``make top-check``)
     - ``u_tile5`` in R0, ``seg_data[0]`` on the east edge and a tile chain
       length of 900
     - 9 FAIL lines, exit 1

   * - Flat timing (``make top-flat``)
     - the top's earlier clock-tree database with its placement estimate
     - ``FLAT FAIL: setup slack -1123.2 ps in func at slow``, ``FLAT FAIL:
       hold slack -72.2 ps in capture at fast``
   * - Flat timing
     - a tile SPEF name that does not exist
     - ``FLAT FAIL: cannot read build/snap_tile1/final/no_such.spef``, exit 1
   * - Skew through the hierarchy (part of flat timing)
     - the same earlier database at SS
     - ``FLAT FAIL: core_clk skew 152.2 ps in func at slow, limit 100``
   * - Skew through the hierarchy
     - eight BUFx4 inserted ahead of ``u_tile2/clk``
     - ``FLAT FAIL: scan_clk2 skew 159.9 ps in shift at fast, limit 100``
       (41.8 ps without them)
   * - Shift phase offsets (part of flat timing)
     - the same copy
     - ``FLAT FAIL: u_tile2 phase 145.0 ps off its nominal 2500 ps at fast,
       limit 100``
   * - Hold-buffer share (``make top-cells``)
     - the earlier top database
     - ``CHECK FAIL: spm_top hold-buffer area 24.64% of cell area, under 8%``
   * - Hold-buffer share
     - a tile copy with the ``hold<N>`` cells renamed
     - ``CHECK FAIL: spm_tile holds 0 hold<N> buffers, the logs report 1471
       inserted``
   * - SLVT share (``make top-cells``)
     - a tile copy with 2,500 RVT cells swapped to SLVT
     - ``CHECK FAIL: spm_tile SLVT 34.2% of cells, at most 32%``
   * - Channel widths (``make top-channels``)
     - a top copy with ``u_tile7`` moved 8 um east
     - ``CHECK FAIL: u_tile6 east to u_tile7: 12.212 um, 0 cells, over 10 um``
   * - IR pictures (``make top-ir-maps``)
     - a truncated voltage file
     - ``IR MAP FAIL: .../VDD.voltage.csv line 31921: 5 fields``
   * - IR pictures
     - one VSS voltage edited
     - ``IR MAP FAIL: .../VSS: worst drop 9.000 mV in the map, 4.840 mV in the
       log``
   * - Scan shift simulation (``make scan-checks``)
     - a tile netlist with the SE pin of one chain-2 flop tied low
     - ``SCAN FAIL chain 2 (749 flops, own flops): first bad bit 0 (random)
       left scan_out[2] as 1, expected 0, at shift 749``
   * - Scan shift simulation
     - the next flop's SI tied low
     - ``SCAN FAIL chain 2: spm_tile chain 2 is cut after 101 flops ...``
   * - Scan shift simulation
     - a top netlist with one chain-32 flop clocked by ``u_tile1``'s
       ``scan_clk1`` net
     - ``SCAN FAIL chain 32 (729 flops, own flops): first bad bit 0 (random)
       left scan_out[32] as 0, expected 1, at shift 729``
   * - Scan shift simulation
     - a missing netlist, and five chains asked of the tile
     - ``SCAN FAIL: netlist missing: ...``, ``SCAN FAIL: spm_tile has 4 scan
       inputs, expected 5 chains``
   * - Chain structure (``make scan-checks``)
     - the same wrong clock, edited in the database
     - ``FAIL: chain 32 stays in phase group 0 (0 1)``
   * - Chain structure
     - ``u_core_reset_sync.u_sync.stage1_reg`` moved to the end of chain 33
     - ``FAIL: chain 33 does not end on a synchronizer's first stage ...``
   * - Chain structure
     - the last 100 flops of chain 35 moved onto chain 36
     - ``FAIL: chain 35 length 629 within 10% of 749 (-16.0%)``, ``FAIL:
       chain 36 length 830 within 10% of 749 (+10.8%)``
   * - Chain structure
     - one chain flop's SE on a tie cell, and one SI disconnected
     - ``FAIL: chain 2 has scan_en on every SE pin (1 without ...)``, ``FAIL:
       2247 of 2996 scan flops are on a chain``
   * - Phase slack table of the stagger note (``make top-phase-slack``,
       ``scripts/phase_slack.py``)
     - the tile's own sign-off folder (``build/so_tile_full``), which has no
       tile pins and so no endpoint in groups 1 to 3, and a folder that does
       not exist
     - ``phase_slack: Shift setup (SS): group 1 has no endpoint``, exit 1,
       and a ``FileNotFoundError`` on ``timing/shift/SS/sta.tsv``, exit 1

Swapping two flops inside one chain was not used as a bad input: a shift
register behaves the same in any order, so neither scan check can see it.
Flat timing disconnects the clock gates' SE pins before reading the
constraints, because OpenSTA passes no rising edge through an ICG whose SE is
held at 1; the gates' SE paths are therefore not timed there. The scan
simulation is zero-delay with models built from the Liberty functions and a
clock-gate model of our own, so it shows connectivity and order, and leaves
shift timing to sign-off.

The macro and supply parts of the checks after global placement were not
given a bad input: the tile has no macro, and no bad supply connection was
made.

Runs: the first five rows at the commit after 5c458ba, the others at commit
b5ce706 on the routed tile of run 1 and the top's earlier clock-tree
database, in scratch build folders, at most three threads. The phase slack
row ran in closing run 1's build folder, beside the run.
