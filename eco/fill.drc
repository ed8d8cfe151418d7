# Metal fill of the ECO's streamed layout, as a layout of its own that holds only the fill.
# The fill of the start layout stays wherever its metal did not change. Round each change it is
# taken out and drawn again by the start's own rules, so that no new wire comes near old fill.
# Variables: input (the ECO's streamed GDS), start (the start's final GDS), topcell, output,
# keepout (um), margin (um), threads.
source($input, $topcell)
target($output, $topcell)
deep
threads(($threads || 8).to_i)
start = layout($start, $topcell)

layout = source.layout
dbu = layout.dbu
die = source.cell_obj.bbox
keepout_size = ($keepout.to_f / dbu).round
keepout = polygon_layer
keepout.insert(RBA::DBox::new((die.right - keepout_size) * dbu, (die.top - keepout_size) * dbu, die.right * dbu, die.top * dbu))
die_layer = polygon_layer
die_layer.insert(RBA::DBox::new(die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu))
macros = polygon_layer
source.cell_obj.each_inst do |instance|
  macros.insert(instance.dbbox) if instance.cell.name.start_with?("RM_IHPSG13")
end
trans = input(26, 0).sized(1.0)
margin = $margin.to_f

# CHANGED METAL
# Drawn metal of each fill layer that differs from the start's, grown by the margin. Start fill
# that touches it goes, and the area it leaves is filled again.
# The start's layers are read flat: from a layout of its own, a deep layer would bring the
# start's whole hierarchy into the fill layout.
def start_input(start, number, datatype)
  flat
  layer = start.input(number, datatype)
  deep
  layer
end

def changed_area(number, start, margin)
  drawn = input(number, 0) + input(number, 2)
  before = start_input(start, number, 0) + start_input(start, number, 2)
  (drawn ^ before).sized(margin)
end

def kept_and_refill(number, start, area)
  old_fill = start_input(start, number, 22)
  taken = old_fill.interacting(area)
  [old_fill - taken, (area + taken).merged]
end

# METAL2 TO METAL5
spacing = 0.43
gap = 0.6
inside = die_layer.sized(-gap)

pitch = 5.0
grid = polygon_layer
x = die.left * dbu
while x < die.right * dbu
  grid.insert(RBA::DBox::new(x, die.bottom * dbu, x + gap, die.top * dbu))
  x += pitch
end
y = die.bottom * dbu
while y < die.top * dbu
  grid.insert(RBA::DBox::new(die.left * dbu, y, die.right * dbu, y + gap))
  y += pitch
end

changes = {}
[["Metal2", 10], ["Metal3", 30]].each do |name, number|
  area = changed_area(number, start, margin)
  kept, refill = kept_and_refill(number, start, area)
  changes[name] = area.area
  free = (inside - keepout - trans - macros - (input(number, 0) + input(number, 2)).sized(spacing)) & refill
  free -= kept.sized(gap)
  pieces = (free - grid).sized(-0.5).sized(0.5).merged
  narrow = pieces.width(1.0, euclidian).polygons(0.001)
  pieces -= pieces.interacting(narrow)
  crowded = pieces.space(gap, euclidian).polygons(0.001)
  pieces -= pieces.interacting(crowded)
  (kept + pieces).output(number, 22)
end

[["Metal4", 50, true], ["Metal5", 67, false]].each do |name, number, keep_macros|
  area = changed_area(number, start, margin)
  kept, refill = kept_and_refill(number, start, area)
  changes[name] = area.area
  kept.output(number, 22)
  free = inside - keepout - trans
  free -= macros if keep_macros
  free -= (input(number, 0) + input(number, 2)).sized(spacing)
  free = (free & refill) - kept.sized(gap)
  [4.0, 2.0].each do |size|
    pattern = fill_pattern("#{name}_FILL_#{size.to_i}").shape(number, 22, box(0.0, 0.0, size, size))
    free = free.fill_with_left(pattern, hstep(size + gap), vstep(size + gap), multi_origin)
  end
end

# TOPMETAL1
area = changed_area(126, start, margin)
kept, refill = kept_and_refill(126, start, area)
changes["TopMetal1"] = area.area
kept.output(126, 22)
free = (die_layer - keepout - trans - (input(126, 0) + input(126, 2)).sized(4.9)) & refill
free -= kept.sized(3.05)
pattern = fill_pattern("TopMetal1_FILL").shape(126, 22, box(0.0, 0.0, 5.0, 10.0))
free.fill(pattern, hstep(8.05), vstep(13.05))

changes.each do |name, value|
  log("refilled #{name}: #{'%.1f' % value} um2 round changed metal")
end
