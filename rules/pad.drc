# Pad rules of the technology LEF, which the kit's deck and the router's check do not read

source($input, $top_cell)
report("Pad width, spacing and density", $report)
deep

pad = input(96, 0)

# Width and spacing; the wide-metal spacing holds where both sides are 12 um wide
pad.width(0.04.um).output("PAD.W.1", "PAD.W.1 : Min. Pad width : 0.04um")
pad.space(2.0.um, projection).output("PAD.S.1", "PAD.S.1 : Min. Pad spacing : 2.0um")
wide = pad.sized(-5.999.um).sized(5.999.um) & pad
wide.space(3.0.um, projection).output("PAD.S.2", "PAD.S.2 : Min. spacing of Pad 12um wide, over 12um of parallel run : 3.0um")

# Density in 100 um windows stepped by 50 um. The last window of a row or
# column is moved back to end at the die's edge, so that every window lies
# wholly inside the die.
def window_starts(low, high, size, step)
  return [low] if high - low <= size
  starts = (low..(high - size)).step(step).to_a
  starts << high - size if starts.last != high - size
  starts
end

die = extent.data.bbox
size = (100.0 / dbu).round
step = (50.0 / dbu).round
pad_region = pad.data.merged
sparse_or_dense = polygon_layer
window_starts(die.left, die.right, size, step).each do |x|
  window_starts(die.bottom, die.top, size, step).each do |y|
    window = RBA::Box::new(x, y, [x + size, die.right].min, [y + size, die.top].min)
    density = (pad_region & RBA::Region::new(window)).area.to_f / window.area
    sparse_or_dense.data.insert(window) if density < 0.2 || density > 0.8
  end
end
sparse_or_dense.output("PAD.D.1", "PAD.D.1 : Pad density in every 100um window : 20% to 80%")
