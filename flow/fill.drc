# Metal fill of the streamed block, written as a layout of its own that holds only the fill.
# Variables: input, topcell, output, keepout (um), threads.
source($input, $topcell)
target($output, $topcell)
deep
threads(($threads || 8).to_i)

layout = source.layout
dbu = layout.dbu
die = source.cell_obj.bbox
keepout_size = ($keepout.to_f / dbu).round
keepout = polygon_layer
keepout.insert(RBA::DBox::new((die.right - keepout_size) * dbu, (die.top - keepout_size) * dbu, die.right * dbu, die.top * dbu))
die_layer = polygon_layer
die_layer.insert(RBA::DBox::new(die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu))

# The SRAMs own Metal1 to Metal4 under their outline.
macros = polygon_layer
source.cell_obj.each_inst do |instance|
  macros.insert(instance.dbbox) if instance.cell.name.start_with?("RM_IHPSG13")
end
trans = input(26, 0).sized(1.0)

# METAL2 TO METAL5
# Fill keeps 0.43 um from drawn metal (MFil.c asks 0.42), 0.6 um from other fill and from the
# die's edge, and is between 1 and 4.4 um wide (MFil.a1 and MFil.a2 allow 1 to 5).
spacing = 0.43
gap = 0.6
inside = die_layer.sized(-gap)

# Metal2 and Metal3 carry most of the logic rows' wires, and squares on a fixed grid miss most
# of the free tracks between them. There the free area itself is the fill: it is cut by a grid
# of 0.6 um lines at a 5 um pitch, and whatever is narrower than 1 um is taken off. Pieces that
# end up closer than 0.6 um to each other are dropped.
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
[["Metal2", 10], ["Metal3", 30]].each do |name, number|
  free = inside - keepout - trans - macros - (input(number, 0) + input(number, 2)).sized(spacing)
  pieces = (free - grid).sized(-0.5).sized(0.5).merged
  # The opening can leave necks and corners under 1 um (MFil.a1), and corners of pieces nearer
  # than 0.42 um to each other (MFil.b); both are measured corner to corner here, and each
  # piece that has one is dropped.
  narrow = pieces.width(1.0, euclidian).polygons(0.001)
  pieces -= pieces.interacting(narrow)
  crowded = pieces.space(gap, euclidian).polygons(0.001)
  pieces -= pieces.interacting(crowded)
  pieces.output(number, 22)
end

# Metal4 and Metal5 have room enough for 4 um squares at a 4.6 um pitch and 2 um squares in
# what is left. Metal4 stays off the SRAMs, Metal5 crosses them.
[["Metal4", 50, true], ["Metal5", 67, false]].each do |name, number, keep_macros|
  free = inside - keepout - trans
  free -= macros if keep_macros
  free -= (input(number, 0) + input(number, 2)).sized(spacing)
  [4.0, 2.0].each do |size|
    pattern = fill_pattern("#{name}_FILL_#{size.to_i}").shape(number, 22, box(0.0, 0.0, size, size))
    free = free.fill_with_left(pattern, hstep(size + gap), vstep(size + gap), multi_origin)
  end
end

# TOPMETAL1
# The kit's fill shapes, 5 x 10 um, 4.9 um from drawn TopMetal1. Metal1, Activ and GatPoly meet
# their densities with the cells alone, and TopMetal2 belongs to the chip.
free = die_layer - keepout - trans - (input(126, 0) + input(126, 2)).sized(4.9)
pattern = fill_pattern("TopMetal1_FILL").shape(126, 22, box(0.0, 0.0, 5.0, 10.0))
free.fill(pattern, hstep(8.05), vstep(13.05))
