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

# CELL OUTLINES
# The SRAMs own Metal1 to Metal4 under their outline. Every placed cell other than a routing via
# is an outline that no Activ, GatPoly or Metal1 fill may enter.
macros = polygon_layer
outlines = polygon_layer
outline_cells = {}
source.cell_obj.each_inst do |instance|
  name = instance.cell.name
  next if name.start_with?("VIA_")
  outline_cells[name] = true
  outlines.insert(instance.dbbox)
  macros.insert(instance.dbbox) if name.start_with?("RM_IHPSG13")
end
outlines = outlines.merged

# A cell's shapes all lie inside its outline, so the drawn layers that fill must clear besides
# the outlines are those of the top cell and the routing vias. Reading only these saves sizing
# millions of cell shapes.
outside = source.select(*outline_cells.keys.map { |name| "-#{name}" })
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

# METAL1
# The kit's shapes, 3.5 um squares and 1 um squares in what is left, 1.5 um apart. Fill stays
# out of the cells and keeps 0.43 um from drawn Metal1 outside them (M1Fil.c asks 0.42).
free = inside - keepout - trans - outlines.sized(spacing) - input(8, 23)
free -= (outside.input(8, 0) + outside.input(8, 2)).sized(spacing)
[3.5, 1.0].each do |size|
  pattern = fill_pattern("Metal1_FILL_#{(size * 10).to_i}").shape(8, 22, box(0.0, 0.0, size, size))
  free = free.fill_with_left(pattern, hstep(size + 1.5), vstep(size + 1.5), multi_origin)
end

# ACTIV AND GATPOLY
# Each fill shape sits in a footprint that reaches halfway to its neighbours, and the footprint
# must fit in the free area. The free area is therefore taken back from every obstacle by the
# rule's spacing less that margin.
feol = polygon_layer
[[1, 0], [1, 2], [5, 0], [5, 2], [6, 0], [7, 0], [7, 21], [14, 0], [28, 0], [31, 0], [32, 0],
 [44, 0], [25, 0], [26, 0]].each do |number, datatype|
  feol += outside.input(number, datatype)
end
pwell_block = outside.input(46, 21)

# Activ fill is 3.4 um squares 1.6 um apart on the kit's staggered grid. The margin of 0.8 um
# and a further 0.3 um keep it 1.1 um from GatPoly and Cont (AFil.c), which also covers Activ,
# NWell, nBuLay and TRANS (AFil.c1, AFil.d, AFil.e), the cells and the die's edge. PWell:block
# needs 1.5 um (AFil.i).
activ_margin = 0.8
activ_space = 1.1 - activ_margin
activ_free = die_layer.sized(-activ_space) - keepout.sized(activ_space) - outlines.sized(activ_space)
activ_free -= feol.sized(activ_space) + pwell_block.sized(1.5 - activ_margin) + input(1, 23)
activ_free = activ_free.merged
activ_pattern = fill_pattern("Activ_FILL").shape(1, 22, box(0.0, 0.0, 3.4, 3.4))
activ_pattern.origin(-activ_margin, -activ_margin).dim(5.0, 5.0)
activ_left = activ_free.fill_with_left(activ_pattern, hstep(5.0, 2.5), vstep(0.0, 5.0), multi_origin)
activ_footprints = activ_free - activ_left

# GatPoly fill is the kit's 5 x 1.4 um bars in staggered rows, in the room that the Activ fill
# leaves. Its margin of 0.55 um and as much again keep it 1.1 um from Activ, GatPoly, Cont,
# pSD, nSD:block, SalBlock, NWell and TRANS (GFil.d, GFil.e, GFil.f) and the bars 1.1 um
# apart (GFil.c asks 0.8). Activ fill footprints are kept out whole, which leaves 1.35 um
# between the two fills, so no fill shape can form a gate.
poly_margin = 0.55
poly_space = 1.1 - poly_margin
poly_free = die_layer.sized(-poly_space) - keepout.sized(poly_space) - outlines.sized(poly_space)
poly_free -= feol.sized(poly_space) + input(5, 23) + activ_footprints
poly_pattern = fill_pattern("GatPoly_FILL").shape(5, 22, box(0.0, 0.0, 5.0, 1.4))
poly_pattern.origin(-poly_margin, -poly_margin).dim(6.1, 2.5)
poly_free.merged.fill(poly_pattern, hstep(10.0, 0.0), vstep(5.0, 2.5), multi_origin)

# TOPMETAL1
# The kit's fill shapes, 5 x 10 um, 4.9 um from drawn TopMetal1. TopMetal2 belongs to the chip
# and gets no fill.
free = die_layer - keepout - trans - (input(126, 0) + input(126, 2)).sized(4.9)
pattern = fill_pattern("TopMetal1_FILL").shape(126, 22, box(0.0, 0.0, 5.0, 10.0))
free.fill(pattern, hstep(8.05), vstep(13.05))
