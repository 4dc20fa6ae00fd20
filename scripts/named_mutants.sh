#!/bin/bash
# One-line faults named in tests/cases/named_mutants.tsv, each put into a
# scratch copy of the sources, where the bench (sign-off's bench stage at the
# ports of the top) must fail; the copy without a fault must pass.
# --bad-input runs the faults of tests/cases/named_mutants_inert.tsv, which no
# output can show, and must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

list=tests/cases/named_mutants.tsv
mode=check
case "${1:-}" in
  "") ;;
  --bad-input) list=tests/cases/named_mutants_inert.tsv; mode=bad ;;
  *) echo "usage: $0 [--bad-input]"; exit 2 ;;
esac

for tool in signoff rsync python3; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
[ -s "$list" ] || { echo "missing $list"; exit 1; }

out=$PWD/build/named_mutants
rm -rf "$out"
mkdir -p "$out"

# a copy of what the bench reads: design.json, its sources, cases and the sign-off configuration
copy_sources() {
  local dest=$1
  mkdir -p "$dest"
  rsync -a design.json rtl tb tests model doc signoff "$dest/"
}

# runs the bench in a copy; prints PASS or FAIL, and stops on anything else
bench_verdict() {
  local dest=$1 log=$2
  (cd "$dest" && signoff run signoff/crossbill_upc.toml --only bench --out "$dest/bench_out") > "$log" 2>&1 || true
  local line
  line=$(grep -E '^(PASS|FAIL) +bench ' "$log" || true)
  case "$line" in
    PASS*) echo PASS ;;
    FAIL*) echo FAIL ;;
    *) echo "the bench gave no verdict (see $log)" >&2; exit 1 ;;
  esac
}

copy_sources "$out/clean"
verdict=$(bench_verdict "$out/clean" "$out/clean.log")
if [ "$verdict" != PASS ]; then
  echo "FAIL the bench fails without a fault ($out/clean.log)"
  exit 1
fi
echo "PASS the bench passes without a fault"

status=0
count=0
survivors=0
while IFS=$'\t' read -r name file line old new; do
  [ -z "$name" ] || [ "${name:0:1}" = "#" ] && continue
  count=$((count + 1))
  dest=$out/$name
  copy_sources "$dest"
  # the named line must hold the old text, so that a moved line is never tested by mistake
  if ! python3 - "$dest/$file" "$line" "$old" "$new" <<'EOF'
import sys
path, number, old, new = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = open(path).read().split("\n")
text = lines[number - 1]
if text.strip() != old.strip():
    sys.exit(f"{path}:{number} holds '{text.strip()}', not '{old.strip()}'")
indent = text[:len(text) - len(text.lstrip())]
lines[number - 1] = indent + new.strip()
open(path, "w").write("\n".join(lines))
EOF
  then
    echo "FAIL $name: the fault could not be put in"
    status=1
    continue
  fi
  verdict=$(bench_verdict "$dest" "$out/$name.log")
  if [ "$verdict" = FAIL ]; then
    runs=$(grep -oE 'test=[a-z_]+' "$out/$name.log" | sort -u | tr '\n' ' ' || true)
    echo "PASS $name: caught, the bench fails (${runs% })"
  else
    echo "FAIL $name: survives, the bench passes ($out/$name.log)"
    status=1
    survivors=$((survivors + 1))
  fi
done < "$list"

if [ $count -eq 0 ]; then
  echo "FAIL $list names no fault"
  exit 1
fi
if [ $mode = bad ]; then
  if [ $survivors -eq $count ]; then
    echo "PASS the check fails on each of the $count faults that no output shows"
    exit 0
  fi
  echo "FAIL the check passes on a fault of $list"
  exit 1
fi
exit $status
