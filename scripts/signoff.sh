#!/bin/bash
# Full rebuild from a clean checkout to GDS, the sign-off command, and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export TMPDIR=/tmp

mkdir -p build/own
status=0

run_check() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/own/$name.log" 2>&1; then
    echo "PASS  $name"
  else
    echo "FAIL  $name (build/own/$name.log)"
    status=1
  fi
}

make gds || { echo "FAIL  flow: the build did not reach the GDS"; exit 1; }
make views || { echo "FAIL  views: the hand-off views were not built"; status=1; }

echo "== signoff"
signoff run signoff/crossbill_upc.toml -j 8 --record || status=1

run_check fourstate scripts/fourstate_sim.sh build/signoff/crossbill_upc/layout/final.v
run_check scan_shift scripts/scan_shift_sim.sh
run_check chains python3 scripts/chain_description.py build/flow/6_final.v build/own/chains \
  --chain-list build/flow/scan_chains.tsv --crossings signoff/crossbill_upc.toml
run_check scan_enable python3 scripts/scan_enable_check.py build/flow/6_final.v
run_check scan_timing make scan-timing SCAN_TIMING_ODB=build/flow/6_final.odb
run_check bsdl python3 scripts/bsdl_check.py
run_check bist scripts/bist_sim.sh build/flow/6_final.v
run_check physical make check-physical
run_check wide_spacing make wide-spacing
run_check clock_nets make clock-nets
run_check spares make spares-report
run_check loads make load-comparison
run_check load_cases make load-comparison-cases
run_check exceptions make exception-classes

exit $status
