# TOPMETAL2 SPACE BESIDE A WIDE LINE
# The kit's rule TM2.bR: the space beside a TopMetal2 line wider than 5.0 um, over a parallel run
# of more than 50.0 um, is at least 5.0 um. The kit's KLayout deck takes it as a separation between
# TopMetal2 and the layer's own wide part, which passes two 6.0 um lines 2.0 um apart. Here every
# space under 5.0 um that runs over 50.0 um is found on the drawn layer, and a pair counts where it
# touches a line that an erosion by just over 2.5 um leaves standing, which a line of 5.0 um or
# less does not. The sign-off command's drc check runs it on the chip as an own deck (items
# own/topmetal2_wide_space/*); tests/decks holds cases that it must flag and pass.
source($input, $top_cell)
report("topmetal2_wide_space", $report)
deep

topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.501.um).sized(2.501.um)
pairs = topmetal2.space(5.0.um, projection_limits(50.001.um, nil))
pairs.polygons.interacting(wide).output("TM2.bR",
  "TM2.bR: min. space beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um, is 5.0 um")
