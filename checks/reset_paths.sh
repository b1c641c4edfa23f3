#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_paths.sh
# Asynchronous reset reaching flip-flops or ports through logic
# ----------------------------------------------------------------------------
set -uo pipefail

name=reset_paths
bar="violations<=0"
out=build/checks/$name
case_file=${RESET_PATHS_CASE:-}
mkdir -p "$out"

fail() {
  echo "CHECK $name FAIL $1 $bar"
  exit 1
}

# Tools and sources
for tool in yosys python3 jq; do
  command -v "$tool" >/dev/null || fail "missing=$tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "missing=FLOW_HOME"
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
kit_cells=$libraries/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
for file in "$kit_cells" design.json; do
  [ -r "$file" ] || fail "missing=$file"
done

# A case is one file whose top module carries the file's name.
sources=()
liberty=("$kit_cells")
if [ -n "$case_file" ]; then
  [ -r "$case_file" ] || fail "missing=$case_file"
  top=$(basename "$case_file" .sv)
  sources=("$case_file")
else
  top=$(jq -r '.top' design.json)
  for pattern in $(jq -r '.files[]' design.json); do
    matched=($pattern)
    [ -e "${matched[0]}" ] || fail "missing=$pattern"
    sources+=("${matched[@]}")
  done
  for macro in $(jq -r '.macros[]' design.json); do
    grep -qE "^module +$macro\b" "${sources[@]}" && continue
    [ -r "$libraries/$macro.lib" ] || fail "missing=$libraries/$macro.lib"
    liberty+=("$libraries/$macro.lib")
  done
fi

# Flat netlist of single-bit gates and flip-flops
# Kit cells and macros stay black boxes from their Liberty. The partitions
# are read as RTL, so paths into them end at their own registers.
yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib ${liberty[*]}
  read_slang ${sources[*]} --top $top
  hierarchy -top $top
  proc
  flatten
  opt -fast
  memory
  opt_dff
  techmap
  opt_clean
  write_json $out/netlist.json
" >/dev/null 2>&1 || { tail -20 "$out/yosys.log"; fail "synthesis_error=$out/yosys.log"; }

# Paths
liberty_arguments=()
for file in "${liberty[@]}"; do
  liberty_arguments+=(--liberty "$file")
done
python3 checks/reset_paths.py "$out/netlist.json" --top "$top" "${liberty_arguments[@]}" \
  >"$out/paths.log" 2>&1 || { cat "$out/paths.log"; fail "unparsed=$out/paths.log"; }
grep -E '^(NETLIST|SOURCE|VIOLATION) ' "$out/paths.log"

storage=$(sed -n 's/^NETLIST .* storage=\([0-9]*\) .*/\1/p' "$out/paths.log")
sources_found=$(sed -n 's/^RESULT sources=\([0-9]*\) .*/\1/p' "$out/paths.log")
violations=$(sed -n 's/^RESULT .* violations=\([0-9]*\)$/\1/p' "$out/paths.log")
[ -n "$storage" ] && [ -n "$sources_found" ] && [ -n "$violations" ] \
  || fail "unparsed=$out/paths.log"
[ "$storage" -gt 0 ] || fail "empty_netlist=$out/netlist.json"
[ "$sources_found" -gt 0 ] || fail "no_reset_flops=$out/paths.log"

figure="violations=$violations,reset_flops=$sources_found"
[ "$violations" -eq 0 ] || fail "$figure"
echo "CHECK $name PASS $figure $bar"
