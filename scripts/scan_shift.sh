#!/usr/bin/env bash
# usage: scripts/scan_shift.sh DATABASE.odb | NETLIST.v
set -euo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/checks/scan_shift}
design=${1:-}

fail() {
    echo "scan_shift: FAIL $*"
    exit 2
}

for tool in openroad iverilog vvp python3 tclsh; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "$design" ] || fail "no database or netlist given"
[ -f "$design" ] || fail "$design not found"

rm -rf "$out"
mkdir -p "$out"

# a database is written out as a netlist first
netlist=$design
if [[ $design == *.odb ]]; then
    netlist=$out/cse.v
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$out/write_netlist.tcl"
    openroad -threads 1 -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
        || fail "openroad could not write a netlist from $design: $(tail -1 "$out/write_netlist.log")"
fi

exec python3 scripts/scan_shift.py "$netlist" --out "$out" --models rtl/models/*.v \
    --timeout "${TIMEOUT_SECONDS:-600}"
