# Spacing of M1, M2 and M3 by the lengths of the facing edges, over the
# whole die (ASAP7 design rule manual, section 3.12, rules S.1 to S.5 of
# M1, which hold for M2 and M3 too).
#
#   S.1  both edges over 36 nm                              18 nm
#   S.2  one edge 36 nm or shorter, the other over 36 nm    25 nm
#   S.3  both edges 24 nm to 36 nm                          27 nm
#   S.4  both edges under 24 nm                             31 nm
#   S.5  one edge 24 nm to 36 nm, the other under 24 nm     31 nm
#
# The gap is measured between facing edges (projection), and an edge's
# length is that of the whole edge of the merged metal. Since every rule
# asks for 18 nm or more, S.1 here reports every gap under 18 nm, whatever
# the lengths of its edges.
#
# The specification allows no class of DRC error beyond a stock block's.
# The rules in STOCK are those that the flow's stock block (its gcd design
# on asap7, built as installed) breaks too: `make check-metal-spacing-stock`
# measures them (record "Metal spacing at short edges" in runs/). They are
# measured only with stock=1, and are then reported, not judged, by
# `make check-metal-spacing`.
#
# The sign-off runs this script through decks.own, with $input, $top_cell
# and $report set, and judges every rule that it reports. Run by hand:
#   klayout -b -r checks/drc/metal_spacing.drc -rd input=X.gds \
#     -rd top_cell=TOP -rd report=X.lyrdb [-rd stock=1] [-rd layers=M2,M3]

source($input, $top_cell)
report("M1 to M3 spacing by edge length", $report)
deep
threads(($threads || 1).to_i)

LEVELS = { "M1" => 19, "M2" => 20, "M3" => 30 }
STOCK = %w(M1.S.2 M1.S.4 M1.S.5 M3.S.2)
chosen = ($layers || "M1,M2,M3").split(",")
unknown = chosen - LEVELS.keys
raise "metal_spacing: no layer #{unknown.join(', ')}" unless unknown.empty?
all_rules = ($stock.to_s == "1")

chosen.each do |name|
  metal = input(LEVELS[name], 0).merged
  edges = metal.edges
  long = edges.with_length(36.nm, nil).without_length(36.nm)
  mid = edges.with_length(24.nm, 36.nm) + edges.with_length(36.nm)
  tiny = edges.with_length(nil, 24.nm)
  rules = {
    "S.1" => [-> { metal.space(18.nm, projection) }, "gap under 18 nm between two #{name} edges, whatever their lengths"],
    "S.2" => [-> { long.separation(mid + tiny, 25.nm, projection) }, "gap under 25 nm between a #{name} edge of 36 nm or less and one over 36 nm"],
    "S.3" => [-> { mid.space(27.nm, projection) }, "gap under 27 nm between two #{name} edges of 24 nm to 36 nm"],
    "S.4" => [-> { tiny.space(31.nm, projection) }, "gap under 31 nm between two #{name} edges under 24 nm"],
    "S.5" => [-> { mid.separation(tiny, 31.nm, projection) }, "gap under 31 nm between a #{name} edge of 24 nm to 36 nm and one under 24 nm"],
  }
  rules.each do |rule, (check, text)|
    full = "#{name}.#{rule}"
    next if STOCK.include?(full) && !all_rules
    check.call.output(full, "#{full} : #{text}")
  end
end
puts "METAL SPACING FINISHED"
