# Writes a GDS whose every pair of lines breaks one of the rules that
# scripts/wide_spacing.drc checks: for each rule one narrow line beside a
# wide one, and two wide lines side by side, each just under the rule's
# space over a run just over its length. Written by hand; run as
#   klayout -b -r tests/cases/wide_spacing_pairs.py -rd output=GDS -rd rules=JSON
import json

import pya

rules = json.load(open(rules))["drc_rules"]  # noqa: F821 (set by -rd)
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("crossbill_upc")
layers = [
    (8, "M1_e"), (8, "M1_f"),
    (10, "Mn_e"), (10, "Mn_f"), (30, "Mn_e"), (30, "Mn_f"),
    (50, "Mn_e"), (50, "Mn_f"), (67, "Mn_e"), (67, "Mn_f"),
    (134, "TM2_bR"),
]
y = 0.0
for layer, key in layers:
    shapes = top.shapes(layout.layer(layer, 0))
    space = rules[key] - 0.02
    width = rules[key + "_w"]
    run = rules[key + "_cr"] + 1.0
    wide = width + 0.1
    narrow = min(width - 0.05, 2.0)
    # a narrow line beside a wide one
    shapes.insert(pya.DBox(0.0, y, run, y + wide))
    shapes.insert(pya.DBox(0.0, y + wide + space, run, y + wide + space + narrow))
    y += 2 * wide + space + narrow + 60.0
    # two wide lines side by side
    shapes.insert(pya.DBox(0.0, y, run, y + wide))
    shapes.insert(pya.DBox(0.0, y + wide + space, run, y + 2 * wide + space))
    y += 3 * wide + space + 60.0
layout.write(output)  # noqa: F821 (set by -rd)
