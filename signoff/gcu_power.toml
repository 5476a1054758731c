# Feed points of the top's M9 mesh, standing for the chip grid on a 40 um
# grid of each net. Written by flow/gcu/power_sources.tcl from the power
# grid stage's feed_points.txt, so do not edit it by hand.

[power]
sources.VDD = [
    ["M9", 9.660, 243.520],
    ["M9", 9.660, 203.520],
    ["M9", 9.660, 163.520],
    ["M9", 9.660, 123.520],
    ["M9", 9.660, 83.520],
    ["M9", 9.660, 43.520],
    ["M9", 49.660, 243.520],
    ["M9", 49.660, 203.520],
    ["M9", 49.660, 163.520],
    ["M9", 49.660, 123.520],
    ["M9", 49.660, 83.520],
    ["M9", 49.660, 43.520],
    ["M9", 89.660, 243.520],
    ["M9", 89.660, 203.520],
    ["M9", 89.660, 163.520],
    ["M9", 89.660, 123.520],
    ["M9", 89.660, 83.520],
    ["M9", 89.660, 43.520],
    ["M9", 129.660, 243.520],
    ["M9", 129.660, 203.520],
    ["M9", 129.660, 163.520],
    ["M9", 129.660, 123.520],
    ["M9", 129.660, 83.520],
    ["M9", 129.660, 43.520],
    ["M9", 169.660, 243.520],
    ["M9", 169.660, 203.520],
    ["M9", 169.660, 163.520],
    ["M9", 169.660, 123.520],
    ["M9", 169.660, 83.520],
    ["M9", 169.660, 43.520],
    ["M9", 209.660, 243.520],
    ["M9", 209.660, 203.520],
    ["M9", 209.660, 163.520],
    ["M9", 209.660, 123.520],
    ["M9", 209.660, 83.520],
    ["M9", 209.660, 43.520],
    ["M9", 249.660, 243.520],
    ["M9", 249.660, 203.520],
    ["M9", 249.660, 163.520],
    ["M9", 249.660, 123.520],
    ["M9", 249.660, 83.520],
    ["M9", 249.660, 43.520],
    ["M9", 289.660, 243.520],
    ["M9", 289.660, 203.520],
    ["M9", 289.660, 163.520],
    ["M9", 289.660, 123.520],
    ["M9", 289.660, 83.520],
    ["M9", 289.660, 43.520],
    ["M9", 329.660, 243.520],
    ["M9", 329.660, 203.520],
    ["M9", 329.660, 163.520],
    ["M9", 329.660, 123.520],
    ["M9", 329.660, 83.520],
    ["M9", 329.660, 43.520],
    ["M9", 369.660, 243.520],
    ["M9", 369.660, 203.520],
    ["M9", 369.660, 163.520],
    ["M9", 369.660, 123.520],
    ["M9", 369.660, 83.520],
    ["M9", 369.660, 43.520],
]
sources.VSS = [
    ["M9", 4.660, 243.520],
    ["M9", 4.660, 203.520],
    ["M9", 4.660, 163.520],
    ["M9", 4.660, 123.520],
    ["M9", 4.660, 83.520],
    ["M9", 4.660, 43.520],
    ["M9", 44.660, 243.520],
    ["M9", 44.660, 203.520],
    ["M9", 44.660, 163.520],
    ["M9", 44.660, 123.520],
    ["M9", 44.660, 83.520],
    ["M9", 44.660, 43.520],
    ["M9", 84.660, 243.520],
    ["M9", 84.660, 203.520],
    ["M9", 84.660, 163.520],
    ["M9", 84.660, 123.520],
    ["M9", 84.660, 83.520],
    ["M9", 84.660, 43.520],
    ["M9", 124.660, 243.520],
    ["M9", 124.660, 203.520],
    ["M9", 124.660, 163.520],
    ["M9", 124.660, 123.520],
    ["M9", 124.660, 83.520],
    ["M9", 124.660, 43.520],
    ["M9", 164.660, 243.520],
    ["M9", 164.660, 203.520],
    ["M9", 164.660, 163.520],
    ["M9", 164.660, 123.520],
    ["M9", 164.660, 83.520],
    ["M9", 164.660, 43.520],
    ["M9", 204.660, 243.520],
    ["M9", 204.660, 203.520],
    ["M9", 204.660, 163.520],
    ["M9", 204.660, 123.520],
    ["M9", 204.660, 83.520],
    ["M9", 204.660, 43.520],
    ["M9", 244.660, 243.520],
    ["M9", 244.660, 203.520],
    ["M9", 244.660, 163.520],
    ["M9", 244.660, 123.520],
    ["M9", 244.660, 83.520],
    ["M9", 244.660, 43.520],
    ["M9", 284.660, 243.520],
    ["M9", 284.660, 203.520],
    ["M9", 284.660, 163.520],
    ["M9", 284.660, 123.520],
    ["M9", 284.660, 83.520],
    ["M9", 284.660, 43.520],
    ["M9", 324.660, 243.520],
    ["M9", 324.660, 203.520],
    ["M9", 324.660, 163.520],
    ["M9", 324.660, 123.520],
    ["M9", 324.660, 83.520],
    ["M9", 324.660, 43.520],
    ["M9", 364.660, 243.520],
    ["M9", 364.660, 203.520],
    ["M9", 364.660, 163.520],
    ["M9", 364.660, 123.520],
    ["M9", 364.660, 83.520],
    ["M9", 364.660, 43.520],
    ["M9", 404.660, 243.520],
    ["M9", 404.660, 203.520],
    ["M9", 404.660, 163.520],
    ["M9", 404.660, 123.520],
    ["M9", 404.660, 83.520],
    ["M9", 404.660, 43.520],
]
