#!/bin/bash
# A fix stage on a routed database: OPENROAD... SCRIPT in a session of its own.
# If its detailed route stopped on a pin without an access point, it has left
# OUT/STAGE_reroute.txt, and the repaired database that it wrote is routed
# again from its guides in a new session (flow/eco_reroute.tcl; the reason is
# at eco_detailed_route in flow/eco_common.tcl).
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
if [ $status -eq 0 ]; then
  exit 0
fi
if [ ! -s "$marker" ]; then
  exit $status
fi
echo "fix_stage: the $stage route stopped on a pin without an access point:"
cat "$marker"
echo "fix_stage: routing $out/${stage}_repaired.odb again from its guides in a new session"
FIX_STAGE=$stage "$@" flow/eco_reroute.tcl
