# Feed points of the top's M9 mesh, standing for the chip grid on a 40 um
# grid of each net. Written by flow/gcu/power_sources.tcl from the power
# grid stage's feed_points.txt, so do not edit it by hand.

[power]
sources.VDD = [
    ["M9", 17.160, 22.160],
    ["M9", 17.160, 62.160],
    ["M9", 17.160, 102.160],
    ["M9", 17.160, 142.160],
    ["M9", 17.160, 182.160],
    ["M9", 17.160, 222.160],
    ["M9", 57.160, 22.160],
    ["M9", 57.160, 62.160],
    ["M9", 57.160, 102.160],
    ["M9", 57.160, 142.160],
    ["M9", 57.160, 182.160],
    ["M9", 57.160, 222.160],
    ["M9", 97.160, 22.160],
    ["M9", 97.160, 62.160],
    ["M9", 97.160, 102.160],
    ["M9", 97.160, 142.160],
    ["M9", 97.160, 182.160],
    ["M9", 97.160, 222.160],
    ["M9", 137.160, 22.160],
    ["M9", 137.160, 62.160],
    ["M9", 137.160, 102.160],
    ["M9", 137.160, 142.160],
    ["M9", 137.160, 182.160],
    ["M9", 137.160, 222.160],
    ["M9", 177.160, 22.160],
    ["M9", 177.160, 62.160],
    ["M9", 177.160, 102.160],
    ["M9", 177.160, 142.160],
    ["M9", 177.160, 182.160],
    ["M9", 177.160, 222.160],
    ["M9", 217.160, 22.160],
    ["M9", 217.160, 62.160],
    ["M9", 217.160, 102.160],
    ["M9", 217.160, 142.160],
    ["M9", 217.160, 182.160],
    ["M9", 217.160, 222.160],
    ["M9", 257.160, 22.160],
    ["M9", 257.160, 62.160],
    ["M9", 257.160, 102.160],
    ["M9", 257.160, 142.160],
    ["M9", 257.160, 182.160],
    ["M9", 257.160, 222.160],
    ["M9", 297.160, 22.160],
    ["M9", 297.160, 62.160],
    ["M9", 297.160, 102.160],
    ["M9", 297.160, 142.160],
    ["M9", 297.160, 182.160],
    ["M9", 297.160, 222.160],
    ["M9", 337.160, 22.160],
    ["M9", 337.160, 62.160],
    ["M9", 337.160, 102.160],
    ["M9", 337.160, 142.160],
    ["M9", 337.160, 182.160],
    ["M9", 337.160, 222.160],
    ["M9", 377.160, 22.160],
    ["M9", 377.160, 62.160],
    ["M9", 377.160, 102.160],
    ["M9", 377.160, 142.160],
    ["M9", 377.160, 182.160],
    ["M9", 377.160, 222.160],
]
sources.VSS = [
    ["M9", 7.160, 22.160],
    ["M9", 7.160, 62.160],
    ["M9", 7.160, 102.160],
    ["M9", 7.160, 142.160],
    ["M9", 7.160, 182.160],
    ["M9", 7.160, 222.160],
    ["M9", 47.160, 22.160],
    ["M9", 47.160, 62.160],
    ["M9", 47.160, 102.160],
    ["M9", 47.160, 142.160],
    ["M9", 47.160, 182.160],
    ["M9", 47.160, 222.160],
    ["M9", 87.160, 22.160],
    ["M9", 87.160, 62.160],
    ["M9", 87.160, 102.160],
    ["M9", 87.160, 142.160],
    ["M9", 87.160, 182.160],
    ["M9", 87.160, 222.160],
    ["M9", 127.160, 22.160],
    ["M9", 127.160, 62.160],
    ["M9", 127.160, 102.160],
    ["M9", 127.160, 142.160],
    ["M9", 127.160, 182.160],
    ["M9", 127.160, 222.160],
    ["M9", 167.160, 22.160],
    ["M9", 167.160, 62.160],
    ["M9", 167.160, 102.160],
    ["M9", 167.160, 142.160],
    ["M9", 167.160, 182.160],
    ["M9", 167.160, 222.160],
    ["M9", 207.160, 22.160],
    ["M9", 207.160, 62.160],
    ["M9", 207.160, 102.160],
    ["M9", 207.160, 142.160],
    ["M9", 207.160, 182.160],
    ["M9", 207.160, 222.160],
    ["M9", 247.160, 22.160],
    ["M9", 247.160, 62.160],
    ["M9", 247.160, 102.160],
    ["M9", 247.160, 142.160],
    ["M9", 247.160, 182.160],
    ["M9", 247.160, 222.160],
    ["M9", 287.160, 22.160],
    ["M9", 287.160, 62.160],
    ["M9", 287.160, 102.160],
    ["M9", 287.160, 142.160],
    ["M9", 287.160, 182.160],
    ["M9", 287.160, 222.160],
    ["M9", 327.160, 22.160],
    ["M9", 327.160, 62.160],
    ["M9", 327.160, 102.160],
    ["M9", 327.160, 142.160],
    ["M9", 327.160, 182.160],
    ["M9", 327.160, 222.160],
    ["M9", 367.160, 22.160],
    ["M9", 367.160, 62.160],
    ["M9", 367.160, 102.160],
    ["M9", 367.160, 142.160],
    ["M9", 367.160, 182.160],
    ["M9", 367.160, 222.160],
]
