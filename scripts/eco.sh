#!/bin/bash
# usage: scripts/eco.sh OPENROAD_COMMAND...
# Extraction rewrites the wires that it reads, so the routed database is
# extracted in a session of its own before the ECO session reads the result.
# The ECO session's teardown can crash after write_db as the route stage's
# does, so such an exit passes only when the log shows that the database and
# the reports after it were written.
build=build/flow
rm -f "$build/eco.odb" "$build/route.spef"

EXTRACT_DB=$build/route.odb EXTRACT_SPEF=$build/route.spef "$@" flow/extract.tcl || exit 1
if [ ! -s "$build/route.spef" ]; then
  echo "eco: no parasitics extracted from $build/route.odb"
  exit 1
fi

# A session that finds pins without access records them and exits with 3,
# and the next session removes the wires of their nets as well. The exit can
# crash in the teardown instead (signal 11 in run eco-5), so a new session
# follows whenever this one logged that it recorded pins.
rm -f "$build/eco_no_access.txt"
for session in 1 2 3; do
  "$@" flow/eco.tcl
  status=$?
  recorded=$(grep -c '^eco: [0-9]* pins without access recorded' "$ECO_LOG")
  [ "$recorded" -ge $session ] || break
done
if [ $status -ne 0 ] && [ $status -lt 128 ]; then
  exit $status
fi
if [ ! -s "$build/eco.odb" ] || [ "$(grep -c '^eco: database written$' "$ECO_LOG")" -ne 1 ]; then
  echo "eco: database not written"
  exit 1
fi
if [ "$(grep -c '^eco: reports written$' "$ECO_LOG")" -ne 1 ]; then
  echo "eco: openroad stopped with status $status before the reports after the ECO were written"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "eco: openroad stopped with status $status after the database was written"
fi
exit 0
