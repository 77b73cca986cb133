Closing run 5: the top's fix stages on closing run 4's routed top
=================================================================

This run goes on from the saved stages of closing run 4 in the same build
folder (``build/`` links to ``/var/cache/spm-build``): the tile to its views
and sign-off, and the top to its detailed route. It was started at
2026-12-25 19:57 UTC as ``make signoff`` from commit 6b7bd84. The machine is
closing run 4's (Intel Xeon at 2.0 GHz, 15 cores, 47 GB).

Commits before and during the run, and what they did to its stages:

* 6b7bd84: the top's first fix stage (``eco``) no longer routes the changed
  nets in its own session. It writes its repaired database and a marker, and
  ``flow/fix_stage.sh`` routes every net of that database from its guides in
  a new session (``flow/eco_reroute.tcl``), with the fill placed first, as
  the stage already did after DRT-1231. The variable is
  ``ECO_ROUTE_FROM_GUIDES`` (set to ``eco`` in ``flow/top.mk``). Its reasons:
  the route of the changed nets stopped on DRT-1231 on the same D pin in
  closing runs 3 and 4, each time after about 95 minutes, and its passes took
  as long as a full route's. The tile's fix stage ran again because its
  shared scripts changed; it routed nothing and wrote a database byte for
  byte equal to the one before (MD5 534c26ba), so the tile's later stages did
  not run again.
* 003b522, started while the first fix stage ran: the top's second fix stage
  (``eco_split``) places the fill before its route of the changed nets. The
  reasoning was that the first fix stage's route of the changed nets, laid
  without fill in closing run 4, kept 2,564 M1 spacing violations through its
  first two passes, while the routes laid with the fill in place had 10 after
  their first pass. This run shows that the fill is not the cause (below).

Tile sign-off
-------------

``make signoff`` ran the tile's two sign-offs again, one after the other on
one thread each, beside the top's flow, with ``--record``:

.. code-block:: text

   SIGNOFF PASS spm_tile-func: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spm_tile-shift: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile's databases are closing run 4's (the same MD5 sums), and its
figures are those of closing run 4.

Top, first fix stage
--------------------

The repair gave the same result as in closing run 4: setup +9.7 ps and hold
-15.5 ps before it, 236 drivers resized for slew and capacitance, 34 slew
buffers and 85 hold buffers, no cell moved to SLVT, setup +9.7 ps and hold
+4.0 ps after it (on the routed parasitics of the detailed route), 119 cells
added and 463 nets changed. The stage then wrote its repaired database and
handed the route to a new session:

.. code-block:: text

   eco: repaired database written, its route follows from the guides in a new session
   fix_stage: the eco route is to be laid from the guides:
   ECO_ROUTE_FROM_GUIDES names eco
   fix_stage: routing build/spm_top/eco_repaired.odb again from its guides in a new session
   eco reroute: wires of 22386 nets taken out, routing every net from its guides
   [INFO DPL-0001] Placed 72948 filler instances.

The route from the guides ended with no violation: 13,366 violations after
the first pass (M1 spacing 10, as in the detailed route), then 3,229, 2,538,
134, 19 and 0 after the 6th pass. The whole stage took 160 minutes (26.6 GB
peak). On its own extraction it read setup +6.8 ps and hold +0.4 ps. That
reading has the constraints read before the parasitics, so the port budgets'
reference register may differ from sign-off's; the second fix stage reads
them in sign-off's order.

Flat timing after the first fix stage
-------------------------------------

The own flat timing check (``make -j1 -k top-flat`` with
``CHECK_TOP_NETLIST`` set to a netlist written from the stage's ``eco.odb``,
``CHECK_TOP_SPEF=build/spm_top/eco.spef`` and ``CHECK_BUILD`` outside the
build folder) ran on one thread beside the second fix stage. It passed in
all six runs (``FLAT PASS: three modes at both corners``):

.. list-table::
   :header-rows: 1

   * - Figure
     - After the first fix stage
     - Before the fix stages (closing run 4)
   * - setup, func SS
     - +5.0 ps
     - +5.0 ps
   * - hold, worst: func SS / FF; shift and capture SS / FF
     - +7.3 / +3.7 ps; +7.3 / +3.9 ps
     - -4.6 / -1.5 ps; -5.2 / -12.8 ps
   * - core_clk skew, SS / FF
     - 80.4 / 66.1 ps
     - 74.8 / 65.7 ps
   * - scan_clk0 skew, SS / FF (shift and capture)
     - 80.4 / 64.2 ps
     - 73.9 / 63.5 ps
   * - phase offsets of phases 1 to 3 from nominal, SS
     - +1.6, +21.6, +24.4 ps
     - +41.2, +21.5, +23.0 ps
   * - phase offsets of phases 1 to 3 from nominal, FF
     - -3.5, +11.7, +16.3 ps
     - +27.0, +11.6, +15.4 ps

The hold misses from tile 4's ranking registers into the top's ranking
stage are cleared by the first fix stage's repair, which times the tiles
by their views with the flow's 6 ps of extra hold uncertainty on the
ranking input registers. These are figures of an intermediate database;
the final flat run on the finished top is what counts.

Top, second fix stage
---------------------

On the first fix stage's parasitics, read before the constraints, the stage
read setup +6.8 ps and hold +2.9 ps. It split 23 nets whose far loads were
over the slew limit (11 in closing run 2) and added 3 hold buffers, and then
read setup +6.8 ps and hold +4.0 ps; 26 cells added and 52 nets to route
again. With the fill placed first (72,958 fill cells), its route of the
changed nets began with 5,266 violations after the first pass, 2,578 of them
M1 spacing, and 3,630 after the second (M1 spacing 2,578, M2 spacing 1,000).
So the fill placed first did not change the M1 spacing count: the M1
violations of a route of the changed nets are not caused by the missing
fill. Their cause was not found in this run.

In its third pass the route stopped on DRT-1231, on another flop of the
field delay line:

.. code-block:: text

   [ERROR DRT-1231] Pin u_field_delay.g_stage\[1\].g_inner\[2\].fields\[2\]_reg/D does not have access point

The error came between 80% and 90% of the pass, about two hours into the
stage (00:45).
The fallback route from the guides would have needed about 160 minutes
more, past the end of the session, so the run was stopped at that point
(the make processes and the stage's session, by their ids). The stage's
repaired database (``eco_split_repaired.odb``, with the fill) is kept in
the build folder; the stage wrote no ``eco_split.odb``, so make runs it
again.

What the router's source says about this error (OpenROAD's
``FlexDRWorker::initNet_term_helper``, read in a public copy of the
source): a pin of a net that a routing window takes in must have at least
one access point inside that window's routing box, or the router stops with
DRT-1231. So the stop needs a pin whose access points all lie just outside
a window that holds its net's wires, which depends on where the windows of
that pass fall and on the access points that the new session computes. In
both fix stages the stop came in the third pass, in windows opened because
of the many violations that the route of the changed nets reports. Why
such a route reports about 2,570 M1 spacing violations, where a route from
the guides on the same cells reports 10, was not found.

A diagnostic ran after the stop, outside the flow: the router's first pass
alone (``detailed_route -droute_end_iter 0``, fourteen threads, 48 minutes)
on the stage's repaired database, with its violation report written to a
folder outside the build. It gave the same 5,266 violations, and its report
shows where the 2,578 M1 spacing violations lie: 1,353 of them involve a
``clock_delay_*`` cell of the top's clock tree, and 834 involve VDD or VSS.
The report names 663 other nets in them; of the 494 of these that a short
script found in the database by name, 493 are clock nets, and all 493
carry a non-default rule (the top's tree is built with ``-apply_ndr
root_only``, ``flow/spm_top_cts.tcl``). We read this as the lead: in a
session that keeps the routed wires, the router judges the clock nets'
existing wires and pin vias against their rule and cannot mend them, while
a route from the guides lays them anew. The sign-off tool's notes
(``signoff help closing``) report other tool stops caused by the tree's
non-default rules (ODB-0445 in repair after the tree, GRT-0183), not this
one. This was not tested: taking the rule off the clock nets before a fix
stage's route is the next thing to try.

Flow change after this run
--------------------------

The second fix stage now routes from the guides as the first does
(``ECO_ROUTE_FROM_GUIDES=eco_split`` in ``TOP_ECO_SPLIT_ENV``, set after
``TOP_ECO_ENV`` so that the first stage's settings and stamp stay), and the
fill lines of commit 003b522 are taken out again, since that route places
the fill itself. The cost: every net of the finished top gets new wires
after the last repair. In the first fix stage that moved the flow's hold
reading from +4.0 ps (the repair's, on the detailed route's wires) to
+2.9 ps (on the new wires, with the parasitics read first). Not yet run.

Not done in this run: the second fix stage's route, finish, views, both
top sign-offs, the own checks on the finished top, the hand-off.
