source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

# WIDE TOPMETAL2 LINES

# TopMetal2 needs 5 um of space beside a line wider than 5 um wherever the
# two run side by side for more than 50 um. The kit's deck measures it as a
# separation between the layer and its own wide part, which on this
# KLayout reports no pair of two wide lines. This takes the layer's own
# space instead and keeps the pairs that touch a wide part.
topmetal2 = polygons(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
close = topmetal2.space(5.0.um, projection_limits(50.001.um, nil)).interacting(wide)
close.output("TM2.bR", "TopMetal2 space beside a line wider than 5 um, over a run of more than 50 um, below 5 um")
close.each { |pair| puts "wide-space: TM2.bR at #{pair.bbox.center}" }

if close.count > 0
  puts "wide-space: #{close.count} markers: FAIL"
  exit 1
end
puts "wide-space: #{topmetal2.count} TopMetal2 shapes, no marker: PASS"
