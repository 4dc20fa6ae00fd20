#!/bin/bash
# Spacing beside wide lines (scripts/wide_spacing.drc) on a GDS: fails on any
# marker, and when the run or its report is missing. --bad-input runs it on
# the pairs of lines of tests/cases/wide_spacing_pairs.py, where every rule
# and both kinds of pair must give a marker.
#   scripts/wide_spacing.sh GDS OUT_DIR
#   scripts/wide_spacing.sh --bad-input OUT_DIR
set -euo pipefail
[ $# -eq 2 ] || { echo "usage: $0 GDS|--bad-input OUT_DIR"; exit 2; }
out=$2
top=crossbill_upc
rules=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
deck=$(realpath "$(dirname "$0")/wide_spacing.drc")
command -v klayout > /dev/null || { echo "missing tool: klayout"; exit 1; }
mkdir -p "$out"
if [ "$1" = --bad-input ]; then
  generator=tests/cases/wide_spacing_pairs.py
  [ -s "$generator" ] || { echo "missing $generator"; exit 1; }
  rm -f "$out/pairs.gds"
  klayout -b -r "$generator" -rd output="$(realpath "$out")/pairs.gds" -rd rules="$rules" > "$out/pairs.log" 2>&1 \
    || { tail -n 5 "$out/pairs.log"; echo "FAIL the pairs of lines were not written"; exit 1; }
  if "$0" "$out/pairs.gds" "$out/pairs" > "$out/pairs.txt"; then
    cat "$out/pairs.txt"
    echo "FAIL the check passes on pairs of lines that break every rule"
    exit 1
  fi
  cat "$out/pairs.txt"
  missed=$(awk '$1 == "0" {print $2 " " $3}' "$out/pairs.txt")
  ruled=$(grep -c ' narrow$\| wide$' "$out/pairs.txt" || true)
  if [ -n "$missed" ] || [ "$ruled" -ne 22 ]; then
    echo "FAIL the check gives no marker for: ${missed:-(report unread)}"
    exit 1
  fi
  echo "PASS the check fails on the pairs of lines, with a marker for every rule and kind of pair"
  exit 0
fi
gds=$(realpath "$1")
for file in "$gds" "$rules" "$deck"; do
  [ -s "$file" ] || { echo "missing $file"; exit 1; }
done
rm -f "$out/wide_spacing.lyrdb" "$out/markers.tsv"
sha256sum "$gds" > "$out/gds.sha256"
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd rules="$rules" \
  -rd report="$(realpath "$out")/wide_spacing.lyrdb" > "$out/klayout.log" 2>&1 \
  || { tail -n 5 "$out/klayout.log"; echo "FAIL the spacing run stopped ($out/klayout.log)"; exit 1; }
[ -s "$out/wide_spacing.lyrdb" ] || { echo "FAIL no report from the spacing run"; exit 1; }
python3 - "$out/wide_spacing.lyrdb" "$out/markers.tsv" <<'PYTHON'
import re, sys
import xml.etree.ElementTree as tree
root = tree.parse(sys.argv[1]).getroot()
categories = root.find('categories')
items = root.find('items')
if categories is None or items is None:
    sys.exit('FAIL no categories or items section in ' + sys.argv[1])
names = [category.findtext('name') for category in categories.findall('category')]
if len(names) != 22:
    sys.exit(f'FAIL the report has {len(names)} rule categories, not 22: the deck did not run every rule')
counts = {name: 0 for name in names}
rows = []
for item in items.findall('item'):
    category = item.findtext('category').strip("'")
    cell = item.findtext('cell')
    text = ' '.join(value.text or '' for value in item.find('values').findall('value'))
    numbers = [float(n) for n in re.findall(r'-?\d+(?:\.\d+)?', text.split(':', 1)[-1])]
    if category not in counts or len(numbers) < 4:
        sys.exit(f'FAIL unparsed marker in {sys.argv[1]}: {category} {text}')
    counts[category] += 1
    xs, ys = numbers[0::2], numbers[1::2]
    rows.append((category, cell, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
with open(sys.argv[2], 'w') as stream:
    stream.write('rule\tcell\tx_um\ty_um\n')
    for row in rows:
        stream.write('%s\t%s\t%.2f\t%.2f\n' % row)
for name in names:
    print(f'{counts[name]:6d}  {name}')
if rows:
    for row in rows[:20]:
        print('  %s in %s at (%.2f, %.2f)' % row)
    print(f'FAIL {len(rows)} markers of spacing beside wide lines')
    sys.exit(1)
print('PASS no marker of spacing beside wide lines')
PYTHON
