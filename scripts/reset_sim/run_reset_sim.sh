#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
harness=$root/scripts/reset_sim/llc_reset_sim.sv
rtl_dir=$root/rtl
model_dir=$root/model/mem
work_dir=$root/build/reset_sim
time_limit=120
netlist=
cells=()

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$2; shift 2 ;;
    --models) model_dir=$2; shift 2 ;;
    --work) work_dir=$2; shift 2 ;;
    --timeout) time_limit=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --cells) cells+=("$2"); shift 2 ;;
    *) echo "usage: $0 [--rtl dir | --netlist file --cells file ...] [--models dir] [--work dir] [--timeout seconds]"; exit 2 ;;
  esac
done

fail() {
  echo "reset-sim: $*"
  echo "result: fail"
  exit 1
}

# tools and the kit's clock-gate model
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_lib=$(grep -l "^module ICGx1_ASAP7_75t_R" "$cell_dir"/asap7sc7p5t_SEQ_RVT_*.v 2>/dev/null | head -n 1)
[ -n "$cell_lib" ] || fail "no ICGx1_ASAP7_75t_R model under $cell_dir"

# sources
[ -f "$harness" ] || fail "harness not found: $harness"
ls "$model_dir"/*.sv >/dev/null 2>&1 || fail "no macro models in $model_dir"
mkdir -p "$work_dir" || fail "cannot create $work_dir"

defines=()
sources=()
libraries=(-l "$cell_lib")
probes=$root/scripts/reset_sim/rtl

# a netlist brings every cell model along, and its probes are found by name
if [ -n "$netlist" ]; then
  [ -s "$netlist" ] || fail "netlist not found: $netlist"
  [ ${#cells[@]} -gt 0 ] || fail "a netlist needs --cells"
  for file in "${cells[@]}"; do
    [ -s "$file" ] || fail "cell models not found: $file"
    sources+=("$file")
  done
  sources+=("$netlist")
  libraries=()
  probes=$work_dir
  python3 "$root/scripts/reset_sim/netlist_probes.py" --netlist "$netlist" --output "$work_dir/llc_reset_probes.svh" \
    || fail "no probes for $netlist"
  echo "note: netlist $(basename "$netlist") with the cell models ${cells[*]}"
else
  ls "$rtl_dir"/*.sv >/dev/null 2>&1 || fail "no RTL in $rtl_dir"
  for file in "$rtl_dir"/*.sv; do
    sources+=("$file")
  done
fi

# Icarus has no concurrent assertions, so an empty module of the same ports stands in
if [ -z "$netlist" ] && [ -f "$rtl_dir/llc_checks.sv" ] && ! iverilog -g2012 -t null -o /dev/null "$rtl_dir/llc_checks.sv" >"$work_dir/checks_parse.log" 2>&1; then
  echo "note: llc_checks.sv does not parse in Icarus; an empty llc_checks with its header stands in, so its assertions are not run"
  kept=()
  for file in "${sources[@]}"; do
    [ "$(basename "$file")" = llc_checks.sv ] || kept+=("$file")
  done
  sources=("${kept[@]}")
  sed -n '1,/^);/p' "$rtl_dir/llc_checks.sv" > "$work_dir/llc_checks_stub.sv"
  echo "endmodule" >> "$work_dir/llc_checks_stub.sv"
  sources+=("$work_dir/llc_checks_stub.sv")
fi

# compile
if ! iverilog -g2012 "${defines[@]}" -I "$probes" -s llc_reset_sim -o "$work_dir/llc_reset_sim.vvp" "${libraries[@]}" \
     "$harness" "${sources[@]}" "$model_dir"/*.sv >"$work_dir/compile.log" 2>&1; then
  grep -v "sorry: ifnone\|sorry: constant selects" "$work_dir/compile.log" | head -n 20
  fail "compile error, see $work_dir/compile.log"
fi

# simulate
start=$(date +%s)
timeout "$time_limit" vvp -n "$work_dir/llc_reset_sim.vvp" >"$work_dir/sim.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

grep -E "^(case [0-9]|  error|note)" "$work_dir/sim.log"
[ $status -eq 124 ] && fail "time-out after ${time_limit} s"
[ $status -eq 0 ] || fail "vvp exited with status $status, see $work_dir/sim.log"

passed=$(grep -c "^case [1-4]: pass" "$work_dir/sim.log")
if [ "$passed" -ne 4 ] || ! grep -q "^result: pass" "$work_dir/sim.log" || grep -q "^  error" "$work_dir/sim.log"; then
  fail "$passed of 4 cases passed, log in $work_dir/sim.log"
fi

echo "result: pass (${elapsed} s)"
