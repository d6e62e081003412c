# Cut spacing over the whole die: every pair of cuts on V2 to V9 measured
# by its true distance, and cuts that overlap into one shape.
#
# The sign-off runs the kit's deck in some windows of a large die (80 of the
# trial top's 400 on its default draw), so a fault between them goes
# unseen there. This deck takes each cut as a box and measures the gap
# between every two boxes on a layer, with no edge pairs, over the whole
# die, flat, so that the cuts of a hardened block and those of its top meet.
#
# Limits are the kit's deck's: V4 and V5 33 nm, V6 and V7 45 nm, V8 and V9
# 57 nm in any direction. V2 and V3: 18 nm where the two cuts face each
# other (their projections overlap or touch), and 23 nm corner to corner,
# the smaller of the deck's two corner limits, so no marker is ever false.
# V1 is left out: it lies in the cells' own layouts, whose abutment the kit's
# deck flags in stock blocks too.

source($input, $top_cell)
report("Cut spacing, whole die", $report)
flat

# name, GDS layer, limit where the cuts face each other, limit corner to corner (nm)
rules = [
  ["V2", 25, 18, 23], ["V3", 35, 18, 23],
  ["V4", 45, 33, 33], ["V5", 55, 33, 33],
  ["V6", 65, 45, 45], ["V7", 75, 45, 45],
  ["V8", 85, 57, 57], ["V9", 95, 57, 57]
]

nm = 0.001 / dbu
rules.each do |name, number, facing, corner|
  cuts = input(number, 0).data.merged
  boxes = []
  joined = polygon_layer
  cuts.each do |polygon|
    if polygon.is_box?
      boxes << polygon.bbox
    else
      joined.data.insert(polygon)
      boxes << polygon.bbox
    end
  end
  reach = ([facing, corner].max * nm).ceil
  # Boxes in square buckets wider than any box and its reach, so that two
  # cuts within reach lie in the same bucket or in neighbouring ones
  side = reach + boxes.map { |box| [box.width, box.height].max }.max.to_i + 1
  buckets = Hash.new { |hash, key| hash[key] = [] }
  boxes.each_with_index { |box, i| buckets[[box.left.div(side), box.bottom.div(side)]] << i }
  close = polygon_layer
  count = 0
  boxes.each_with_index do |a, i|
    column, row = a.left.div(side), a.bottom.div(side)
    [-1, 0, 1].each do |dc|
      [-1, 0, 1].each do |dr|
        next unless buckets.has_key?([column + dc, row + dr])
        buckets[[column + dc, row + dr]].each do |k|
          next unless k > i
          b = boxes[k]
          dx = [0, b.left - a.right, a.left - b.right].max
          dy = [0, b.bottom - a.top, a.bottom - b.top].max
          limit = (dx == 0 || dy == 0 ? facing : corner) * nm
          if dx * dx + dy * dy < limit * limit
            close.data.insert(RBA::Box::new([a.left, b.left].min, [a.bottom, b.bottom].min,
                                            [a.right, b.right].max, [a.top, b.top].max))
            count += 1
          end
        end
      end
    end
  end
  puts "#{name}: #{boxes.size} cuts, #{count} pairs under the limit, #{joined.data.size} overlapping"
  close.output("#{name}.S", "#{name}.S : Min. spacing between #{name} : #{facing} nm facing, #{corner} nm corner to corner, over the whole die")
  joined.output("#{name}.OVERLAP", "#{name}.OVERLAP : #{name} cuts overlap into a shape that is not a rectangle")
end
