# Feed points of the top's M9 mesh, standing for the chip grid on a 40 um
# grid of each net. Written by flow/gcu/power_sources.tcl from the power
# grid stage's feed_points.txt, so do not edit it by hand.

[power]
sources.VDD = [
    ["M9", 9.660, 230.560],
    ["M9", 9.660, 190.560],
    ["M9", 9.660, 150.560],
    ["M9", 9.660, 110.560],
    ["M9", 9.660, 70.560],
    ["M9", 9.660, 30.560],
    ["M9", 49.660, 230.560],
    ["M9", 49.660, 190.560],
    ["M9", 49.660, 150.560],
    ["M9", 49.660, 110.560],
    ["M9", 49.660, 70.560],
    ["M9", 49.660, 30.560],
    ["M9", 89.660, 230.560],
    ["M9", 89.660, 190.560],
    ["M9", 89.660, 150.560],
    ["M9", 89.660, 110.560],
    ["M9", 89.660, 70.560],
    ["M9", 89.660, 30.560],
    ["M9", 129.660, 230.560],
    ["M9", 129.660, 190.560],
    ["M9", 129.660, 150.560],
    ["M9", 129.660, 110.560],
    ["M9", 129.660, 70.560],
    ["M9", 129.660, 30.560],
    ["M9", 169.660, 230.560],
    ["M9", 169.660, 190.560],
    ["M9", 169.660, 150.560],
    ["M9", 169.660, 110.560],
    ["M9", 169.660, 70.560],
    ["M9", 169.660, 30.560],
    ["M9", 209.660, 230.560],
    ["M9", 209.660, 190.560],
    ["M9", 209.660, 150.560],
    ["M9", 209.660, 110.560],
    ["M9", 209.660, 70.560],
    ["M9", 209.660, 30.560],
    ["M9", 249.660, 230.560],
    ["M9", 249.660, 190.560],
    ["M9", 249.660, 150.560],
    ["M9", 249.660, 110.560],
    ["M9", 249.660, 70.560],
    ["M9", 249.660, 30.560],
    ["M9", 289.660, 230.560],
    ["M9", 289.660, 190.560],
    ["M9", 289.660, 150.560],
    ["M9", 289.660, 110.560],
    ["M9", 289.660, 70.560],
    ["M9", 289.660, 30.560],
    ["M9", 329.660, 230.560],
    ["M9", 329.660, 190.560],
    ["M9", 329.660, 150.560],
    ["M9", 329.660, 110.560],
    ["M9", 329.660, 70.560],
    ["M9", 329.660, 30.560],
    ["M9", 369.660, 230.560],
    ["M9", 369.660, 190.560],
    ["M9", 369.660, 150.560],
    ["M9", 369.660, 110.560],
    ["M9", 369.660, 70.560],
    ["M9", 369.660, 30.560],
]
sources.VSS = [
    ["M9", 4.660, 230.560],
    ["M9", 4.660, 190.560],
    ["M9", 4.660, 150.560],
    ["M9", 4.660, 110.560],
    ["M9", 4.660, 70.560],
    ["M9", 4.660, 30.560],
    ["M9", 44.660, 230.560],
    ["M9", 44.660, 190.560],
    ["M9", 44.660, 150.560],
    ["M9", 44.660, 110.560],
    ["M9", 44.660, 70.560],
    ["M9", 44.660, 30.560],
    ["M9", 84.660, 230.560],
    ["M9", 84.660, 190.560],
    ["M9", 84.660, 150.560],
    ["M9", 84.660, 110.560],
    ["M9", 84.660, 70.560],
    ["M9", 84.660, 30.560],
    ["M9", 124.660, 230.560],
    ["M9", 124.660, 190.560],
    ["M9", 124.660, 150.560],
    ["M9", 124.660, 110.560],
    ["M9", 124.660, 70.560],
    ["M9", 124.660, 30.560],
    ["M9", 164.660, 230.560],
    ["M9", 164.660, 190.560],
    ["M9", 164.660, 150.560],
    ["M9", 164.660, 110.560],
    ["M9", 164.660, 70.560],
    ["M9", 164.660, 30.560],
    ["M9", 204.660, 230.560],
    ["M9", 204.660, 190.560],
    ["M9", 204.660, 150.560],
    ["M9", 204.660, 110.560],
    ["M9", 204.660, 70.560],
    ["M9", 204.660, 30.560],
    ["M9", 244.660, 230.560],
    ["M9", 244.660, 190.560],
    ["M9", 244.660, 150.560],
    ["M9", 244.660, 110.560],
    ["M9", 244.660, 70.560],
    ["M9", 244.660, 30.560],
    ["M9", 284.660, 230.560],
    ["M9", 284.660, 190.560],
    ["M9", 284.660, 150.560],
    ["M9", 284.660, 110.560],
    ["M9", 284.660, 70.560],
    ["M9", 284.660, 30.560],
    ["M9", 324.660, 230.560],
    ["M9", 324.660, 190.560],
    ["M9", 324.660, 150.560],
    ["M9", 324.660, 110.560],
    ["M9", 324.660, 70.560],
    ["M9", 324.660, 30.560],
    ["M9", 364.660, 230.560],
    ["M9", 364.660, 190.560],
    ["M9", 364.660, 150.560],
    ["M9", 364.660, 110.560],
    ["M9", 364.660, 70.560],
    ["M9", 364.660, 30.560],
]
