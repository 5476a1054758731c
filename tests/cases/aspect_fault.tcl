# Top layout off its aspect

# The die is made taller, to the width over 1.53 of the first outline, with
# every cell where it stands. The utilization check must fail on its aspect.
source flow/common/library.tcl
read_kit_lef
read_lef $env(EXTRA_LEF)
read_def $env(DEF)
set block [ord::get_db_block]

# Raise the north edge
set die [$block getDieArea]
set height [expr {int([$die dx] / 1.53)}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]]
puts [format "fault: die raised from %.3f to %.3f um" [ord::dbu_to_microns [$die dy]] [ord::dbu_to_microns $height]]
write_def $env(FAULT_DEF)
