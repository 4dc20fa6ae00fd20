#!/bin/bash
# Checks run on every landing: model, lock, design, bench, mutants, named faults, admission waits, wide-line spacing cases, flow to placement and scan stitching
set -euo pipefail

need() {
  for tool in "$@"; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
  done
}

need python3 tclsh verilator yosys openroad signoff make git klayout rsync

mkdir -p build
export TMPDIR=/tmp

echo "== reference model and generated cases"
make model-check

echo "== views' constraint comparison on its cases"
tclsh scripts/fingerprint_cases.tcl

echo "== lock, design, bench, coverage, mutants"
signoff run signoff/crossbill_upc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

echo "== admission waits in the bench runs, and the check on its tightened bounds"
make admission-check
make admission-check-cases

echo "== named one-line faults, and the check on a fault that no output shows"
make named-mutants
make named-mutants-cases

echo "== spacing beside wide lines on its cases"
make wide-spacing-cases

echo "== flow through placement"
make place

echo "== early sign-off on the placed database"
signoff run signoff/crossbill_upc.toml --early "$(make -s print-placed-odb)" --out build/signoff/ci-early

echo "== floorplan and scan targets"
make check-floorplan

echo "== scan-mode timing on the stitched database"
make scan scan-timing

echo "12 passed, 0 failed"
