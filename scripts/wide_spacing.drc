# Spacing beside wide lines, for the kit's rules M1.e, M1.f, M2.e to M5.e,
# M2.f to M5.f and TM2.bR, read as the kit's layout rules state them: the
# space applies where at least one of the two lines is wider than the rule's
# width over a parallel run of more than its length. The kit's own deck
# checks each of these as the separation between all shapes of the layer and
# the wide parts alone, which finds a narrow line beside a wide one but not
# two wide lines side by side; this deck checks both. Rule values come from
# the kit's rule table at run time.
#   klayout -b -r scripts/wide_spacing.drc -rd input=GDS -rd topcell=TOP
#     -rd report=LYRDB -rd rules=JSON
require 'json'

source($input, $topcell)
report("Spacing beside wide lines", $report)
deep

rules = JSON.parse(File.read($rules))['drc_rules']

layers = [
  ["Metal1", 8, 0, ["M1.e", "M1_e"], ["M1.f", "M1_f"]],
  ["Metal2", 10, 0, ["M2.e", "Mn_e"], ["M2.f", "Mn_f"]],
  ["Metal3", 30, 0, ["M3.e", "Mn_e"], ["M3.f", "Mn_f"]],
  ["Metal4", 50, 0, ["M4.e", "Mn_e"], ["M4.f", "Mn_f"]],
  ["Metal5", 67, 0, ["M5.e", "Mn_e"], ["M5.f", "Mn_f"]],
  ["TopMetal2", 134, 0, ["TM2.bR", "TM2_bR"]],
]

# inductor regions are not checked for TM2.bR
inductor = input(27, 0)

layers.each do |name, layer, datatype, *checks|
  shapes = input(layer, datatype)
  checks.each do |rule, key|
    space = rules.fetch(key).to_f
    width = rules.fetch("#{key}_w").to_f
    run = rules.fetch("#{key}_cr").to_f
    checked = rule == "TM2.bR" ? shapes.not(inductor) : shapes
    # parts wider than the rule's width
    wide = checked.sized(-0.5 * width).sized(0.5 * width)
    limits = projection_limits(run.um + 0.001.um, nil)
    beside_wide = checked.sep(wide, space.um, limits)
    between_wide = wide.space(space.um, limits)
    beside_wide.output("#{rule} narrow", "#{rule}: a #{name} line under #{space} um from a line wider than #{width} um, over a parallel run of more than #{run} um")
    between_wide.output("#{rule} wide", "#{rule}: two #{name} lines wider than #{width} um under #{space} um apart, over a parallel run of more than #{run} um")
  end
end
