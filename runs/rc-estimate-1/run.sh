#!/bin/sh
# Global-route estimate against extraction, stq_slice
# Usage, from the repository: runs/rc-estimate-1/run.sh BUILD OUT
# BUILD holds a routed slice (global_route.odb, route.odb, route.spef); OUT is written.
set -e
BUILD=$(realpath "$1")
OUT=$(realpath "$2")
export BUILD OUT
scripts=$(dirname "$(realpath "$0")")

probe() {
  echo "rc-estimate: $1"
  make -s BUILD="$BUILD" --eval "probe: ; env \$(stq_slice_SETTINGS) OUT=$OUT $2 openroad -no_init -no_splash -threads 2 -exit $scripts/$1.tcl > $OUT/$3.log 2>&1" probe
}

# Parasitics and lengths
probe estimate "" estimate
probe routed "" routed
probe unit_layers "" unit_layers
for layer in M1 M2 M3 M4 M5 M6 M7; do
  grep '^\*D_NET' "$OUT/unit_${layer}_ss.spef" > "$OUT/unit_$layer.dnet"
done
rm -f "$OUT"/unit_M*_??.spef "$OUT"/est_*_ff.spef
probe net_info "" net_info
python3 "$scripts/analyze.py" > "$OUT/analyze.log"

# Timing on the fitted values
fit="FIT_C='M2 0.101 M3 0.153 M4 0.180 M5 0.163 M6 0.163' FIT_R='M2 0.0299 M3 0.0317 M4 0.0175 M5 0.0178 M6 0.0115'"
for reference in estimate extracted; do
  probe timing "REFERENCE=$reference $fit" "timing_$reference"
  python3 "$scripts/compare_slack.py" "$reference"
done
probe worst_paths "" worst_paths
