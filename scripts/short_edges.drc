# --------------------------------------------------------------------------
# short_edges.drc
# Spacing of M1 to M3 by the lengths of the facing edges, over a whole die
# --------------------------------------------------------------------------
#
# The kit's design rule manual, table 3.12.1 (M1 to M3 design rules), asks
# a spacing that depends on the lengths of the two facing edges: 18 nm when
# both are longer than 36 nm, 25 nm from an edge of 36 nm or less to a
# longer one (tip to side), 27 nm when both are 24 to 36 nm, 31 nm when
# either is shorter than 24 nm and the other is 36 nm or less (tip to tip),
# and 20 nm corner to corner. The flow's deck drops every marker that
# touches an edge of the other class, so that a gap at a short edge goes
# unreported. Here each class of edge is measured against the other.
#
# Variables (klayout -rd): in_gds, report_file, threads, and flat=1 for
# markers in the top cell's coordinates rather than in those of the cell
# where each one lies.

source($in_gds)
report("M1 to M3 spacing by edge length", $report_file)
if $flat == "1"
  flat
else
  deep
end
threads(($threads || "4").to_i)

[[19, "M1"], [20, "M2"], [30, "M3"]].each do |number, name|
  metal = input(number, 0).merged
  edges = metal.edges
  short = edges.with_length(0, 24.nm)
  middle = edges.with_length(24.nm, 36.nm + 1.dbu)
  long = edges.with_length(36.nm + 1.dbu, nil)
  long.space(18.nm, projection).output("#{name}.S.1", "#{name}.S.1: edges over 36 nm, 18 nm")
  (short + middle).separation(long, 25.nm, projection).output("#{name}.S.2", "#{name}.S.2: edge of 36 nm or less to a longer one, 25 nm")
  middle.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3: edges of 24 to 36 nm, 27 nm")
  short.space(31.nm, projection).output("#{name}.S.4", "#{name}.S.4: edges under 24 nm, 31 nm")
  middle.separation(short, 31.nm, projection).output("#{name}.S.5", "#{name}.S.5: edge of 24 to 36 nm to one under 24 nm, 31 nm")
  metal.space(20.nm, euclidian, projection_limits(0, 1.dbu)).output("#{name}.S.6", "#{name}.S.6: corner to corner, 20 nm")
end
