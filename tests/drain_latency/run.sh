#!/bin/sh
# Worst cycles from a commit in a ring writer to the first word on the drain port, which must be 7 or fewer.
# Run from anywhere: tests/drain_latency/run.sh [CASE]. CASE is a file of plusargs, such as one in tests/cases.
# The simulator command comes from $SIM, or else from the SIM settings of tools/sim.mk.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

limit=7
case_file=${1:-}
plusargs=""
if [ -n "$case_file" ]; then
  if [ ! -f "$case_file" ]; then
    echo "drain latency: no case file $case_file"
    exit 1
  fi
  plusargs=$(grep -v '^#' "$case_file" | tr '\n' ' ')
fi

if [ -z "${SIM:-}" ]; then
  SIM=$(make -s --no-print-directory -f tools/sim.mk --eval 'print-sim: ; @echo $(SIM) $(SIM_FLAGS)' print-sim)
  SIM_TOP_FLAG=$(make -s --no-print-directory -f tools/sim.mk --eval 'print-top: ; @echo $(SIM_TOP_FLAG)' print-top)
fi
SIM_TOP_FLAG=${SIM_TOP_FLAG:---top}
if [ -z "$SIM" ]; then
  echo "drain latency: no simulator command"
  exit 1
fi

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
out=build/drain_latency
mkdir -p "$out"
list=$out/files.f
ls rtl/*.sv > "$list"
for model in sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             sg13g2_stdcell/verilog/sg13g2_udp.v \
             sg13g2_stdcell/verilog/sg13g2_stdcell.v; do
  if [ ! -f "$kit/$model" ]; then
    echo "drain latency: missing $kit/$model"
    exit 1
  fi
  echo "$kit/$model" >> "$list"
done
echo tests/drain_latency/drain_latency_tb.sv >> "$list"

# The SRAM model is read in its plain functional form.
log=$out/run.log
status=0
# shellcheck disable=SC2086
$SIM -DFUNCTIONAL -f "$list" $SIM_TOP_FLAG drain_latency_tb $plusargs > "$log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  tail -20 "$log"
  echo "drain latency: the simulation ended with status $status"
  exit 1
fi

cycles=$(sed -n 's/^drain_latency_cycles \([0-9][0-9]*\)$/\1/p' "$log" | tail -1)
commits=$(sed -n 's/^drain_latency_commits \([0-9][0-9]*\)$/\1/p' "$log" | tail -1)
if [ -z "$cycles" ] || [ -z "$commits" ]; then
  tail -20 "$log"
  echo "drain latency: the log has no result"
  exit 1
fi

echo "drain_latency_commits $commits"
echo "drain_latency_cycles $cycles"
if [ "$cycles" -gt "$limit" ]; then
  echo "drain latency: $cycles cycles is above the limit of $limit"
  exit 1
fi
