#!/bin/bash
# usage: scripts/four_state.sh rtl|netlist [NETLIST] REPORT
set -u -o pipefail
cd "$(dirname "$0")/.."

kind=${1:-}
if [ "$kind" = netlist ]; then
  netlist=${2:-}
  report=${3:-}
else
  netlist=""
  report=${2:-}
fi
if [ "$kind" != rtl ] && [ "$kind" != netlist ] || [ -z "$report" ]; then
  echo "usage: scripts/four_state.sh rtl REPORT | scripts/four_state.sh netlist NETLIST REPORT" >&2
  exit 2
fi
if [ "$kind" = netlist ] && [ ! -f "$netlist" ]; then
  echo "FAIL: missing netlist $netlist" | tee "$report"
  exit 1
fi

mkdir -p "$(dirname "$report")"
log=${report%.txt}.log
make -s -f tools/scripts_tools.mk OWN_DIR="${OWN_DIR:-build/own}" "own-sim-four-state-$kind" \
  OWN_SIM_NETLIST="$netlist" OWN_SIM_LOG="$log"
status=$?

# the simulator's own verdict and the testbench's last line must both say pass
{
  echo "four-state run on the $kind${netlist:+ $netlist}, log $log"
  grep '^four-state:' "$log"
} > "$report"
last=$(grep -E '^FOUR-STATE (PASS|FAIL)$' "$log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "FOUR-STATE PASS" ]; then
  grep -E '^(ERROR|error)' "$log" | head -5 >> "$report"
  echo "FAIL: four-state run on the $kind (simulator exit $status, verdict '${last:-none}')" >> "$report"
  cat "$report"
  exit 1
fi
echo "PASS: no control output unknown after reset on the $kind" >> "$report"
cat "$report"
