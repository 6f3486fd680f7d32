#!/bin/bash
# ==================================================================
# unit_timing.sh
# Trial synthesis and placed timing of one unit
# ==================================================================

# Usage: scripts/unit_timing.sh MODULE OUTDIR [THREADS]
set -euo pipefail

module=$1
out=$(realpath -m "$2")
threads=${3:-2}
project=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}

mkdir -p "$out"
cat > "$out/config.mk" <<MK
include $project/flow/config.mk
export DESIGN_NAME     = $module
export DESIGN_NICKNAME = $module
export SDC_FILE        = $project/scripts/unit_timing.sdc
MK

# Synthesis as the block's own, with the same cells barred
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R'
rm -rf "$out/orfs"
make -f "$flow_home/Makefile" DESIGN_CONFIG="$out/config.mk" WORK_HOME="$out/orfs" \
  NUM_CORES="$threads" DONT_USE_CELLS="$dont_use" synth > "$out/synth.log" 2>&1 \
  || { tail -30 "$out/synth.log"; exit 1; }
cp "$out/orfs/results/asap7/$module/base/1_2_yosys.v" "$out/netlist.v"
grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$|Chip area" "$out/orfs/reports/asap7/$module/base/synth_stat.txt" | head -2

# Quick placement and timing
cd "$project"
UNIT_MODULE=$module UNIT_NETLIST="$out/netlist.v" UNIT_OUT="$out" \
  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads "$threads" scripts/unit_timing.tcl \
  > "$out/timing.log" 2>&1 || { tail -30 "$out/timing.log"; exit 1; }
grep -E "^(worst slack|tns|UNIT)" "$out/timing.log"
