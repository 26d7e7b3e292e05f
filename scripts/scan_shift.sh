#!/bin/bash
# usage: scripts/scan_shift.sh [DATABASE.odb | NETLIST.v] [CHAIN_REPORT]
set -u
cd "$(dirname "$0")/.."

input=${1:-build/flow/place.odb}
chains=${2:-build/flow/reports/scan_chains.txt}
work=${SCAN_SHIFT_WORK:-build/scan_shift}
timeout=${SCAN_SHIFT_TIMEOUT:-7200}

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

for tool in openroad yosys iverilog vvp tclsh timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$input" ] || fail "$input not found"
[ -f "$chains" ] || fail "$chains not found"
rm -rf "$work"
mkdir -p "$work"

# netlist
case "$input" in
  *.odb)
    netlist=$work/netlist.v
    printf 'read_db %s\nwrite_verilog %s\n' "$input" "$netlist" > "$work/netlist.tcl"
    openroad -no_init -exit -threads 4 "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
      || fail "no netlist from $input (see $work/netlist.log)"
    ;;
  *)
    netlist=$input
    ;;
esac

# chain lists: lengths and every flip-flop's place
awk '/^chain [0-9]+ scan_in/ { chain = $2 } chain != "" && NF == 3 && $1 ~ /^[0-9]+$/ { print chain, $1, $3 }' \
  "$chains" > "$work/flops.txt"
[ -s "$work/flops.txt" ] || fail "no chain lists in $chains"
awk '{ count[$1]++ } END { for (chain in count) print chain, count[chain] }' "$work/flops.txt" | sort -n > "$work/lengths.txt"

# Names lose the database's escapes and become escaped Verilog identifiers.
awk '{
  name = $3
  gsub(/\\/, "", name)
  if (name !~ /^[A-Za-z_][A-Za-z0-9_$]*$/) name = "\\" name " "
  printf "    check_flop(%d, %d, clocks, dut.%s.QN);\n", $1, $2, name
}' "$work/flops.txt" > "$work/scan_probes.svh"

# cell models
grep -E '^ [A-Za-z_][A-Za-z0-9_]* ' "$netlist" | awk '$1 !~ /^(wire|input|output|inout|assign|reg)$/ { print $1 }' \
  | sort -u > "$work/cells.txt"
sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tb/models/*.v | sort -u > "$work/modelled.txt"
grep -E '^ [A-Za-z_][A-Za-z0-9_]* .*\(\);$' "$netlist" | awk '{ print $1 }' | sort -u > "$work/physical.txt"
# Liberty gives a clock gate no function, so every size of the gate takes the
# model of ICGx2 under its own name.
grep '^ICGx' "$work/cells.txt" | grep -vxF -f "$work/modelled.txt" | while read -r gate; do
  sed "s/\bICGx2_ASAP7_75t_L\b/$gate/" tb/models/ICGx2_ASAP7_75t_L.v
done > "$work/gates.v"
grep '^ICGx' "$work/cells.txt" >> "$work/modelled.txt"
sort -u -o "$work/modelled.txt" "$work/modelled.txt"
comm -23 "$work/cells.txt" "$work/modelled.txt" | comm -23 - "$work/physical.txt" > "$work/from_liberty.txt"
# Physical cells (taps) have no signal pins and get empty modules.
sed 's/.*/module & (); endmodule/' "$work/physical.txt" > "$work/physical.v"

liberty=$(tclsh <<'EOF'
source flow/config.tcl
puts [join [concat $liberty $repair_liberty] " "]
EOF
) || fail "flow/config.tcl gives no liberty list"
reads=""
for lib in $liberty; do
  reads="$reads read_liberty -ignore_miss_func $lib;"
done
yosys -q -l "$work/models.log" -p "$reads select $(tr '\n' ' ' < "$work/from_liberty.txt"); write_verilog -selected -noattr $work/cells.v" \
  > /dev/null 2>&1 || fail "no models for the cells in $work/from_liberty.txt (see $work/models.log)"

# simulate
start=$(date +%s)
iverilog -g2012 -DSCAN_PROBES -I "$work" -s scan_shift_tb -o "$work/scan_shift.vvp" \
  tb/scan_shift_tb.sv "$netlist" "$work/cells.v" "$work/physical.v" "$work/gates.v" tb/models/*.v > "$work/compile.log" 2>&1 \
  || fail "testbench or netlist does not compile (see $work/compile.log)"
timeout "$timeout" vvp -n "$work/scan_shift.vvp" +lengths="$work/lengths.txt" > "$work/scan_shift.log" 2>&1
status=$?
grep -E '^(chain [0-9]+|scan shift):' "$work/scan_shift.log"
echo "scan shift: $netlist, $(( $(date +%s) - start )) s, log in $work/scan_shift.log"
[ $status -eq 0 ] || fail "simulation stopped with status $status"
grep -q '^scan shift: PASS' "$work/scan_shift.log" || exit 1
