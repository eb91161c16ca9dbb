# Metal width and spacing rules of the ASAP7 design rule manual, on the whole die
#
# The flow's deck misses M1 to M3 gaps at edges of 36 nm or less, because each
# of its spacing rules drops a marker that touches an edge of another length
# class, and it judges the even widths of M4 to M7 only on pieces shorter
# than the maximum width. Sign-off runs that deck on sampled windows of a die
# this size. Here every pair of facing edges is judged by the lengths of its
# two edges, and every piece of M4 to M7 by its width.

source($input, $top_cell)
report("Jaslo-RRU metal rules", $report)
deep
threads(($threads || "4").to_i)

# Spacing by edge length, M1 to M3
# The manual states the rules for M1 and applies them to M2 and M3.
[["M1", 19], ["M2", 20], ["M3", 30]].each do |name, number|
  edges = input(number, 0).edges
  long = edges.with_length(36.nm + 1.dbu, nil)
  tip = edges.with_length(nil, 36.nm + 1.dbu)
  middle = edges.with_length(24.nm, 36.nm + 1.dbu)
  short = edges.with_length(nil, 24.nm)

  long.space(18.nm, projection).output("#{name}.S.1", "#{name}.S.1: side to side, both edges over 36 nm, at least 18 nm")
  tip.separation(long, 25.nm, projection).output("#{name}.S.2", "#{name}.S.2: tip to side, one edge 36 nm or less and the other over 36 nm, at least 25 nm")
  middle.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3: tip to tip, both edges 24 to 36 nm, at least 27 nm")
  short.space(31.nm, projection).output("#{name}.S.4", "#{name}.S.4: tip to tip, both edges under 24 nm, at least 31 nm")
  middle.separation(short, 31.nm, projection).output("#{name}.S.5", "#{name}.S.5: tip to tip, one edge 24 to 36 nm and the other under 24 nm, at least 31 nm")
end

# Widths across the routing direction, M4 to M7
# A width that is an even multiple of the minimum is not allowed, up to the
# maximum width. Edges across the routing direction carry that width.
[["M4", 40, 24, 0], ["M5", 50, 24, 90], ["M6", 60, 32, 0], ["M7", 70, 32, 90]].each do |name, number, minimum, along|
  ends = input(number, 0).edges.with_angle(along == 0 ? 90 : 0)
  even = (1..10).collect { |multiple| ends.with_length((2 * multiple * minimum).nm) }
  even.inject { |all, edges| all + edges }.output("#{name}.W.3", "#{name}.W.3: width across the routing direction may not be an even multiple of #{minimum} nm")
end
