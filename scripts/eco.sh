#!/bin/bash
# usage: ECO_THREADS=n scripts/eco.sh OPENROAD
# Every session runs without jemalloc. Setup repair stopped with signal 11 in
# the delay calculator's parasitics on six threads with jemalloc, in the second
# round (run eco-7) and in the first (run eco-9), and the same commands passed
# on four threads without it.
# Extraction rewrites the wires that it reads, so the routed database is
# extracted in a session of its own before the ECO session reads the result.
# The ECO session's teardown can crash after write_db as the route stage's
# does, so such an exit passes only when the log shows that the database and
# the reports after it were written.
build=build/flow
reports=$build/reports
rounds=${ECO_ROUNDS:-3}
openroad=$1
if [ -z "$openroad" ] || [ -z "$ECO_THREADS" ]; then
  echo "eco: usage: ECO_THREADS=n scripts/eco.sh OPENROAD"
  exit 1
fi
session() {
  "$openroad" -no_init -exit -threads "$ECO_THREADS" "$@"
}
round=1
rm -f "$build"/eco.odb "$build"/eco.spef "$build"/eco_round*.odb "$build"/eco_round*.spef \
  "$build/route.spef" "$build/eco_shift_hold.txt" "$reports"/eco[0-9]_*

EXTRACT_DB=$build/route.odb EXTRACT_SPEF=$build/route.spef session flow/extract.tcl || exit 1
if [ ! -s "$build/route.spef" ]; then
  echo "eco: no parasitics extracted from $build/route.odb"
  exit 1
fi

# A round repairs on the extracted routes of the round before, so that what
# one round's new routes cost is seen and repaired by the next. A later round
# runs only while the last one left a miss.
clean() {
  local summary=$1
  awk '
    /^after (SS|FF) worst setup slack/ { found++; if ($6 + 0 < 0 || $10 + 0 < 0) bad = 1 }
    /^after slew violators/ { found++; if ($4 + 0 != 0 || $7 + 0 != 0) bad = 1 }
    /^after router violations/ { found++; if ($4 + 0 != 0) bad = 1 }
    END { exit (found == 4 && !bad) ? 0 : 1 }
  ' "$summary"
}

input=$build/route
for round in $(seq 1 "$rounds"); do
  export ECO_ROUND=$round ECO_INPUT=$input

  # Hold in shift is worked out in a session that loads the shift
  # constraints, and the ECO session inserts the buffers that it lists.
  export ECO_SHIFT_HOLD=$build/eco_shift_hold.txt
  rm -f "$ECO_SHIFT_HOLD"
  session flow/eco_shift.tcl || exit 1
  if [ ! -s "$ECO_SHIFT_HOLD" ]; then
    echo "eco: no list of shift hold buffers written"
    exit 1
  fi
  if [ "$round" -gt 1 ] && [ "$(grep -c -v '^#' "$ECO_SHIFT_HOLD")" -eq 0 ] && clean "$reports/eco$((round - 1))_summary.txt"; then
    echo "eco: round $((round - 1)) left no miss, round $round is not run"
    break
  fi

  # A session that finds pins without access records them and exits with 3,
  # and the next session removes the wires of their nets as well. The exit can
  # crash in the teardown instead (signal 11 in run eco-5), so a new session
  # follows whenever this one logged that it recorded pins.
  log=$build/logs/eco_round$round.log
  rm -f "$build/eco_no_access.txt" "$log"
  for attempt in 1 2 3; do
    session flow/eco.tcl 2>&1 | tee -a "$log"
    status=${PIPESTATUS[0]}
    recorded=$(grep -c '^eco: [0-9]* pins without access recorded' "$log")
    [ "$recorded" -ge $attempt ] || break
  done
  if [ $status -ne 0 ] && [ $status -lt 128 ]; then
    exit $status
  fi
  if [ ! -s "$build/eco.odb" ] || [ "$(grep -c '^eco: database written$' "$log")" -ne 1 ]; then
    echo "eco: round $round database not written"
    exit 1
  fi
  if [ "$(grep -c '^eco: reports written$' "$log")" -ne 1 ]; then
    echo "eco: round $round openroad stopped with status $status before the reports after the ECO were written"
    exit 1
  fi
  if [ $status -ne 0 ]; then
    echo "eco: round $round openroad stopped with status $status after the database was written"
  fi

  cp "$build/eco.odb" "$build/eco_round$round.odb"
  cp "$build/eco.spef" "$build/eco_round$round.spef"
  input=$build/eco_round$round
done
exit 0
