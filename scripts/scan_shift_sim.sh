#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift_sim.sh
# Scan shift simulation of a stitched netlist
# ----------------------------------------------------------------------------
set -uo pipefail

level=${1:-}
work=${2:-}
case "$level:$#" in
  gemv_partition:4) root=scan_shift_partition_tb; chain_count=6 ;;
  yellowfin_gemv:6) root=scan_shift_top_tb; chain_count=32 ;;
  *)
    echo "usage: $0 gemv_partition WORK NETLIST CHAINS"
    echo "       $0 yellowfin_gemv WORK NETLIST CHAINS PARTITION_NETLIST PARTITION_CHAINS"
    exit 2 ;;
esac
shift 2

mkdir -p "$work" || exit 1
log=$work/scan_shift.log
: > "$log"

fail() {
  echo "scan_shift: FAIL, $*" | tee -a "$log"
  exit 1
}

for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -d "${FLOW_HOME:-}/platforms/asap7" ] || fail "no ASAP7 platform under FLOW_HOME"
for file in "$@"; do
  [ -s "$file" ] || fail "missing $file"
done

netlist=$1
chains=$2
netlists=$netlist
grep -q "^module $level" "$netlist" || fail "$netlist holds no module $level"
if [ "$level" = yellowfin_gemv ]; then
  partition_netlist=$3
  partition_chains=$4
  netlists="$netlist $partition_netlist"
  grep -q '^module gemv_partition' "$partition_netlist" || fail "$partition_netlist holds no module gemv_partition"
fi

# ----------------------------------------------------------------------------
# Chain lists
# ----------------------------------------------------------------------------
# Prints "index length inverting" for chains first to first + count - 1, and
# fails on any other line, a repeated or missing chain, or a flop count that
# differs from the chain's length.
read_chains() {
  awk -v first="$2" -v count="$3" -v file="$1" '
    function bad(reason) {
      printf "%s line %d: %s\n", file, NR, reason
      failed = 1
      exit 1
    }
    /^chain / {
      index_ok = ($2 ~ /^[0-9]+$/) && $3 == "scan_in[" $2 "]" && $4 == "scan_out[" $2 "]"
      fields_ok = $5 == "length" && $6 ~ /^[0-9]+$/ && $7 == "inverting" && $8 ~ /^[01]$/
      clock_ok = NF == 8 || (NF == 10 && $9 == "clock")
      if (!index_ok || !fields_ok || !clock_ok) bad("unparsed chain line")
      chain = $2 + 0
      if (chain < first || chain >= first + count) bad("chain " chain " outside " first " to " first + count - 1)
      if (chain in size) bad("chain " chain " listed twice")
      size[chain] = $6 + 0
      inverting[chain] = $8 + 0
      flops[chain] = 0
      next
    }
    /^  [^ ]+$/ {
      if (chain == "") bad("flop before the first chain")
      flops[chain]++
      next
    }
    { bad("unparsed line") }
    END {
      if (failed) exit 1
      for (chain = first; chain < first + count; chain++) {
        if (!(chain in size)) { printf "%s: chain %d missing\n", file, chain; exit 1 }
        if (flops[chain] != size[chain]) {
          printf "%s: chain %d lists %d flops for length %d\n", file, chain, flops[chain], size[chain]
          exit 1
        }
      }
      for (chain = first; chain < first + count; chain++) {
        print chain, size[chain], inverting[chain]
      }
    }' "$1"
}

if [ "$level" = gemv_partition ]; then
  table=$(read_chains "$chains" 0 6) || fail "$table"
else
  # Chain k of partition p is chain 6p + k of the block
  partition=$(read_chains "$partition_chains" 0 6) || fail "$partition"
  top=$(read_chains "$chains" 24 8) || fail "$top"
  table=$(for p in 0 1 2 3; do
            echo "$partition" | awk -v p=$p '{ print 6 * p + $1, $2, $3 }'
          done
          echo "$top")
fi
[ "$(echo "$table" | wc -l)" -eq $chain_count ] || fail "$chain_count chains expected"
arguments=$(echo "$table" | awk '{ printf " +length%d=%d +inverting%d=%d", $1, $2, $1, $3 }')

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Yosys builds each cell's model from its Liberty function, for every
# threshold voltage. The clock gates have only a state table there, so each
# clock gate master gets a wrapper of the bench's own model.
kit=$FLOW_HOME/platforms/asap7
libs=""
for lib in "$kit"/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_*.lib*; do
  case $lib in
    *.gz) zcat "$lib" > "$work/$(basename "$lib" .gz)" || fail "can't read $lib"
          libs="$libs $work/$(basename "$lib" .gz)" ;;
    *)    libs="$libs $lib" ;;
  esac
done
commands=""
for lib in $libs; do
  commands="$commands read_liberty -ignore_miss_func $lib;"
done
yosys -q -p "$commands write_verilog -noattr $work/cells.v" > "$work/yosys.log" 2>&1 ||
  { tail -5 "$work/yosys.log"; fail "yosys could not model the kit's cells"; }

# shellcheck disable=SC2086
masters=$(grep -ohE '^\s*[A-Za-z]\w*_ASAP7_75t_\w+' $netlists | tr -d ' \t' | sort -u)
: > "$work/clock_gates.v"
for cell in $(echo "$masters" | grep '^ICG'); do
  cat >> "$work/clock_gates.v" <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  scan_shift_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
EOF
done

# Physical cells without a Liberty view have no ports to model
: > "$work/physical.v"
for cell in $(echo "$masters" | grep -E '^(TAPCELL|FILLER|DECAP)'); do
  echo "module $cell; endmodule" >> "$work/physical.v"
done

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# A port that the bench or a netlist connects with the wrong width would
# leave bits floating or tied, so those warnings stop the run.
# shellcheck disable=SC2086
iverilog -g2012 -o "$work/scan_shift.vvp" -s $root \
  scripts/scan_shift_checker.sv scripts/$root.sv scripts/scan_shift_clock_gate.sv \
  sim/macros/fakeregfile_128x64.sv sim/macros/fakeram_256x128.sv \
  "$work/cells.v" "$work/clock_gates.v" "$work/physical.v" $netlists > "$work/compile.log" 2>&1 ||
  { tail -20 "$work/compile.log"; fail "compilation failed ($work/compile.log)"; }
if grep -iE 'warning: .*(port|implicit|width)' "$work/compile.log"; then
  fail "port warnings in compilation ($work/compile.log)"
fi

# shellcheck disable=SC2086
timeout "${SCAN_SHIFT_TIMEOUT:-7200}" vvp -n "$work/scan_shift.vvp" $arguments > "$work/vvp.log" 2>&1
status=$?
tee -a "$log" < "$work/vvp.log"
[ $status -eq 124 ] && fail "timed out after ${SCAN_SHIFT_TIMEOUT:-7200} s"
[ $status -eq 0 ] || fail "vvp exited with $status"

passed=$(grep -cE '^chain [0-9]+: .*, PASS$' "$log")
grep -q '^scan_shift: PASS' "$log" || exit 1
[ "$passed" -eq $chain_count ] || fail "$passed of $chain_count chains reported"
