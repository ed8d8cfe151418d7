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

# LAYERS
# Number, exclusion around drawn metal, large shape and its gap, small square and its gap, and
# whether macros are kept free. Metal fill keeps 0.5 um from drawn metal (MFil.c asks 0.42),
# stays within the 5 um width of MFil.a2 and keeps 0.6 um between its own shapes; TopMetal1
# fill takes the kit's sizes. Metal1, Activ and GatPoly meet their densities with the cells
# alone, and TopMetal2 belongs to the chip.
[
  ["Metal2", 10, 0.5, [4.0, 4.0], 0.6, 2.0, 0.6, true],
  ["Metal3", 30, 0.5, [4.0, 4.0], 0.6, 2.0, 0.6, true],
  ["Metal4", 50, 0.5, [4.0, 4.0], 0.6, 2.0, 0.6, true],
  ["Metal5", 67, 0.5, [4.0, 4.0], 0.6, 2.0, 0.6, false],
  ["TopMetal1", 126, 4.9, [5.0, 10.0], 3.05, nil, nil, false]
].each do |name, number, spacing, (width, height), gap, small, small_gap, keep_macros|
  free = die_layer - keepout
  free -= macros if keep_macros
  free -= (input(number, 0) + input(number, 2)).sized(spacing)
  free -= trans
  large = fill_pattern("#{name}_FILL_LARGE").shape(number, 22, box(0.0, 0.0, width, height))
  rest = free.fill_with_left(large, hstep(width + gap), vstep(height + gap))
  if small
    pattern = fill_pattern("#{name}_FILL_SMALL").shape(number, 22, box(0.0, 0.0, small, small))
    rest.fill(pattern, hstep(small + small_gap), vstep(small + small_gap))
  end
end
