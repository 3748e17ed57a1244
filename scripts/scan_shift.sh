#!/bin/bash
# usage: scripts/scan_shift.sh NETLIST CHAIN_ORDER REPORT
set -u -o pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
chains=${2:-}
report=${3:-}
if [ -z "$report" ]; then
  echo "usage: scripts/scan_shift.sh NETLIST CHAIN_ORDER REPORT" >&2
  exit 2
fi
mkdir -p "$(dirname "$report")"
for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing file $file" | tee "$report"
    exit 1
  fi
done

# expected lengths and polarity, and the probes of each chain's flops, from the chain order
work=${report%.txt}
mkdir -p "$work"
if ! python3 scripts/scan_chains.py --chains "$chains" --output "$work/scan_chains.svh" > "$work/chains.txt"; then
  cat "$work/chains.txt" | tee "$report"
  exit 1
fi

log=$work/scan_shift.log
make -s -f tools/scripts_tools.mk OWN_DIR="${OWN_DIR:-build/own}" own-sim-scan-shift \
  OWN_SIM_NETLIST="$netlist" OWN_SIM_INCLUDE="$work" OWN_SIM_LOG="$log"
status=$?

{
  echo "scan shift of $netlist against the chain order $chains, log $log"
  cat "$work/chains.txt"
  grep '^scan shift:' "$log"
} > "$report"
last=$(grep -E '^SCAN SHIFT (PASS|FAIL)$' "$log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "SCAN SHIFT PASS" ]; then
  grep -E '^(ERROR|error)|: error:' "$log" | head -5 >> "$report"
  echo "FAIL: scan shift (simulator exit $status, verdict '${last:-none}')" >> "$report"
  cat "$report"
  exit 1
fi
echo "PASS: every chain shifts with its recorded length and polarity, and every probed flop holds the bit of its position" >> "$report"
cat "$report"
