#!/usr/bin/env bash
# usage: scripts/reset_xcheck.sh [patch]
# A patch, if given, is applied to a copy of rtl/ before the run.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/checks/reset_xcheck}
seconds=${TIMEOUT_SECONDS:-600}
patch_file=${1:-}

fail() {
    echo "reset_xcheck: FAIL $*"
    exit 2
}

# tools and kit files
for tool in yosys iverilog vvp python3 timeout patch; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7
gate_model=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
gate_liberty=$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
for file in "$gate_model" "$gate_liberty" design.json scripts/reset_xcheck.sv; do
    [ -f "$file" ] || fail "$file not found"
done

rm -rf "$out"
mkdir -p "$out"

# sources, or a patched copy of them
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
[ -n "$files" ] || fail "design.json lists no files"
source_root=.
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "$patch_file not found"
    cp -r rtl "$out/rtl"
    patch -p1 --batch --forward -d "$out" < "$patch_file" > "$out/patch.log" 2>&1 \
        || fail "$patch_file does not apply: $(tail -1 "$out/patch.log")"
    source_root=$out
fi
sources=$(for file in $files; do printf "%s " "$source_root/$file"; done)
models=$(ls "$source_root"/rtl/models/*.v | tr '\n' ' ')

# Icarus does not take packed array parameters, so it reads a flat Verilog
# copy of the RTL. The clock gate cell keeps its instance and takes the kit's
# model, which is written for the RVT name.
macros=$(for file in $models; do printf -- "--blackboxed-module %s " "$(basename "$file" .v)"; done)
yosys -q -l "$out/flatten.log" -p "
    read_liberty -lib $gate_liberty
    read_slang --top cse --threads 1 $macros $models $sources
    hierarchy -check -top cse
    proc
    flatten
    bwmuxmap
    opt_clean
    chtype -map ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_R
    write_verilog -noattr $out/cse_flat.v
" > /dev/null 2>&1 || fail "yosys could not flatten the RTL (see $out/flatten.log)"

iverilog -g2012 -o "$out/reset_xcheck.vvp" -s reset_xcheck \
    scripts/reset_xcheck.sv "$out/cse_flat.v" $models "$gate_model" > "$out/compile.log" 2>&1 \
    || fail "iverilog could not build the simulation: $(grep -v 'sorry: ifnone' "$out/compile.log" | head -3)"

# each order of release from the same unknown start
start=$(date +%s)
failed=0
for order in together core_first cfg_first; do
    log=$out/sim_$order.log
    status=0
    timeout "$seconds" vvp -n "$out/reset_xcheck.vvp" +release=$order > "$log" 2>&1 || status=$?
    grep "^reset_xcheck:" "$log" || true
    [ $status -ne 124 ] || fail "simulation ($order) timed out after $seconds s"
    [ $status -eq 0 ] || fail "vvp ($order) exited with $status"
    if [ "$(grep '^reset_xcheck:' "$log" | tail -1)" != "reset_xcheck: PASS" ] \
            || grep -q "^reset_xcheck: FAIL" "$log"; then
        failed=1
    fi
done
echo "reset_xcheck: simulated in $(( $(date +%s) - start )) s"
exit $failed
