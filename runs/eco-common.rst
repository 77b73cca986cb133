Shared part of the fix stages (after release 1.0)
=================================================

Commit 3d7c4a2 moves the part that ``flow/eco.tcl`` (the fix stage of both
levels) and ``flow/eco_split.tcl`` (the top's split round) shared into
``flow/eco_common.tcl``: the connection signatures that find the changed
nets, the routing layers of the repair, legalization of new and resized
cells only, the detailed route of the changed nets with its retry on
DRT-1231 and its violation count, and the end of the stage (unrouted-net
check, fill, supplies, antenna report, database, extraction and figures).
The stage rules hash the new file too. Release 1.0 was built with the
scripts before this commit.

What was run, in a separate work tree and build folder that held copies of
closing run 2's databases:

* ``make tile-eco`` (fourteen threads, 77 s): ``eco.odb`` byte for byte the
  same as closing run 2's, and ``eco.spef`` the same except its date line.
  The tile's views, written again, were the same files.
* ``make top-eco`` (eleven threads, 83 minutes, 26.0 GB): ``eco.odb`` byte
  for byte the same as that of closing run 2's fix stage, ``eco.spef`` the
  same except its date line.
* The split round's script up to its route (``make top-session`` on a probe
  that replaces ``detailed_route`` with an error, eleven threads, on the
  same ``eco.odb``): the same 11 nets split at the same places, the same
  worst slack before and after its repair (setup +35.1 ps, hold +4.0 and
  +4.1 ps) and the same 12 cells added and 24 nets to route again as in
  closing run 2.

Not run: the split round's route and end with the new script (about 75
minutes). They call the same procedures as the fix stage, which gave the
same database at both levels.

The two rounds stay two stages: the split round picks the nets whose far
loads are still over the slew limit in the extraction of the first round's
route, which a single stage would not have before its route.
