#!/bin/bash
# A fix stage on a routed database: OPENROAD... SCRIPT in a session of its own.
# If its detailed route stopped on a pin without an access point, or the stage
# is named in ECO_ROUTE_FROM_GUIDES, it has left OUT/STAGE_reroute.txt, and
# the repaired database that it wrote is routed from its guides in a new
# session (flow/eco_reroute.tcl; the reasons are at eco_detailed_route in
# flow/eco_common.tcl and at TOP_ECO_ENV in flow/top.mk).
# fix_stage.sh OUT STAGE SCRIPT OPENROAD...
set -u
out=$1
stage=$2
script=$3
shift 3
marker=$out/${stage}_reroute.txt
rm -f "$marker"
"$@" "$script"
status=$?
if [ ! -s "$marker" ]; then
  exit $status
fi
if [ $status -eq 0 ]; then
  echo "fix_stage: the $stage route is to be laid from the guides:"
else
  echo "fix_stage: the $stage route stopped on a pin without an access point:"
fi
cat "$marker"
echo "fix_stage: routing $out/${stage}_repaired.odb again from its guides in a new session"
FIX_STAGE=$stage "$@" flow/eco_reroute.tcl
