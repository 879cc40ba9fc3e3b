# Dense metal fill
# Fills what the kit's own metal fill leaves, inside the same seal ring hole and keep-outs: squares of 3 um, then two
# rounds of 1 um, with each polygon's own origin. The keep-out of 0.42 um around metal, pins and other fill (MFil.b,
# MFil.c) and the patterns' margin of 0.42 um both apply, so the squares stand 0.84 um from them.

edge_seal = input(39, 0)
no_metal_fill = input(160, 0)
trans = input(26, 0)
area = edge_seal.holes - no_metal_fill - trans.sized(1.0, "square_limit")

# Cut the area into 200 um pieces along 0.42 um streets
# The fill of a few large polygons with thousands of holes had not ended after 20 minutes on the macro. Each piece
# takes its own origin, and the streets keep the squares of neighbouring pieces apart.
extent_box = area.bbox
streets = []
x = (extent_box.left / 200.0).floor * 200.0
while x < extent_box.right
  streets << box(x, extent_box.bottom, x + 0.42, extent_box.top)
  x += 200.0
end
y = (extent_box.bottom / 200.0).floor * 200.0
while y < extent_box.top
  streets << box(extent_box.left, y, extent_box.right, y + 0.42)
  y += 200.0
end
street_layer = polygon_layer
streets.each { |street| street_layer.insert(street) }
area -= street_layer

[[1, 8], [2, 10], [3, 30], [4, 50], [5, 67]].each do |level, number|
  metal = input(number, 0) + input(number, 2) + input(number, 22)
  free = area - metal.sized(0.42, "square_limit") - input(number, 23)
  large = fill_pattern("Met#{level}_DENSE_L").shape(number, 22, box(0.0, 0.0, 3.0, 3.0)).margin(0.42, 0.42)
  small = fill_pattern("Met#{level}_DENSE_S").shape(number, 22, box(0.0, 0.0, 1.0, 1.0)).margin(0.42, 0.42)
  left = free.fill_with_left(large, hstep(3.42), vstep(3.42), auto_origin)
  left = left.fill_with_left(small, hstep(1.42), vstep(1.42), auto_origin)
  left.fill(small, hstep(1.42), vstep(1.42), auto_origin)
end
