# Fill widths and spacings of the kit's layout rules, on the fill datatype
#
# Sign-off runs the kit's fill-to-fill rules only among its extra rules,
# which a release of a block of this size leaves out, so the density
# configurations run this deck as an own deck in every run.
source($input, $top_cell)
report("fill", $report)
deep

# Layer: GDS number, least width, largest width, least space (um)
rules = {
  "AFil" => [1, 1.0, 5.0, 0.42],
  "M1Fil" => [8, 1.0, 5.0, 0.42],
  "M2Fil" => [10, 1.0, 5.0, 0.42],
  "M3Fil" => [30, 1.0, 5.0, 0.42],
  "M4Fil" => [50, 1.0, 5.0, 0.42],
  "M5Fil" => [67, 1.0, 5.0, 0.42],
  "TM1Fil" => [126, 5.0, 10.0, 3.0],
}

rules.each do |name, (number, least, most, space)|
  fill = input(number, 22)
  fill.width(least.um).output("#{name}.width", "#{name}: fill narrower than #{least} um")
  fill.with_bbox_min((most + 0.001).um, nil).output("#{name}.wide", "#{name}: fill wider than #{most} um")
  fill.space(space.um).output("#{name}.space", "#{name}: fill closer than #{space} um to fill")
end
