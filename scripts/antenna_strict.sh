#!/bin/bash
# Antenna report on the final GDS with a stricter copy of the kit's antenna
# deck, in which a net counts as protected only where a diode of over
# 0.16 um2 is on it. The kit's deck also takes a driver that only a higher
# metal joins as protection, and sign-off reads the SRAMs as black boxes, so
# gates inside the macros behind long nets are seen only here. The copy is
# written at run time from the kit's deck and is not kept in the tree. The
# report lists markers; it judges nothing.
#   scripts/antenna_strict.sh GDS OUT_DIR
set -euo pipefail
gds=$(realpath "$1")
out=$2
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/markers.tsv"
[ -f "$deck_dir/antenna.drc" ] || { echo "no antenna deck at $deck_dir" >&2; exit 1; }
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# each of the three edits must have taken
for pattern in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area('; do
  grep -qF "$pattern" "$out/strict.drc" || { echo "the deck edit did not take: $pattern" >&2; exit 1; }
done
sha256sum "$gds" > "$out/gds.sha256"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell=crossbill_upc \
  -rd report="$(realpath "$out")/antenna.lyrdb" > "$out/klayout.log" 2>&1 \
  || { tail -n 5 "$out/klayout.log" >&2; echo "the antenna run failed" >&2; exit 1; }
[ -s "$out/antenna.lyrdb" ] || { echo "no report from the antenna run" >&2; exit 1; }
python3 - "$out/antenna.lyrdb" "$out/markers.tsv" <<'PYTHON'
import re, sys
import xml.etree.ElementTree as tree
root = tree.parse(sys.argv[1]).getroot()
items = root.find('items')
if items is None:
    sys.exit('no items section in ' + sys.argv[1])
rows = []
for item in items.findall('item'):
    category = item.findtext('category').strip("'")
    values = [value.text for value in item.find('values').findall('value')]
    polygon = next((v for v in values if v.startswith('polygon:')), None)
    if polygon is None:
        sys.exit('a marker without a polygon in ' + sys.argv[1])
    points = [tuple(map(float, p.split(','))) for p in re.findall(r'[-\d.]+,[-\d.]+', polygon)]
    ratios = {}
    for value in values:
        match = re.match(r'\[#(\w+)\] float: (\S+)', value)
        if match:
            ratios[match.group(1)] = float(match.group(2))
    cumulative = max((v for k, v in ratios.items() if k.startswith('sum_')), default=0.0)
    x = min(p[0] for p in points)
    y = min(p[1] for p in points)
    rows.append((category, x, y, cumulative))
with open(sys.argv[2], 'w') as out:
    out.write('rule\tx_um\ty_um\tcumulative_ratio\n')
    for row in rows:
        out.write('%s\t%.3f\t%.3f\t%.1f\n' % row)
gates = sorted({(x, y, ratio) for _, x, y, ratio in rows})
print('%d markers on %d gate shapes; largest cumulative ratio %.1f'
      % (len(rows), len(gates), max((g[2] for g in gates), default=0.0)))
PYTHON
