#!/usr/bin/env tclsh
# Cell and LVT budget of release 1.2

# Arguments: partition DEF and LEF, top DEF, partition copies, most placed
# cells in all, most LVT cells in a partition, most LVT cells at the top
if {[llength $argv] != 7} {
    puts stderr "usage: cell_budget.tcl CHAN.def CHAN.lef TOP.def COPIES MAX_CELLS MAX_CHAN_LVT MAX_TOP_LVT"
    exit 2
}
lassign $argv chan_def chan_lef top_def copies max_cells max_chan_lvt max_top_lvt

# Count the RVT and LVT cells of a layout, taps and fill aside, from the Vt report
proc count_cells {def {lef {}}} {
    set options [expr {$lef eq "" ? {} : [list --lef $lef]}]
    if {[catch {exec tclsh scripts/vt_report.tcl {*}$options $def 2>@1} report]} {
        puts stderr $report
        puts stderr "size: the Vt report of $def failed"
        exit 1
    }
    if {![regexp -line {^cells\s+(\d+)\s+[\d.]+\s+(\d+)\s+[\d.]+\s+(\d+)} $report -> rvt lvt slvt]} {
        puts stderr "size: no line of cells in the Vt report of $def"
        exit 1
    }
    return [list [expr {$rvt + $lvt + $slvt}] $lvt]
}

lassign [count_cells $chan_def] chan_cells chan_lvt
lassign [count_cells $top_def $chan_lef] top_cells top_lvt
set all [expr {$copies * $chan_cells + $top_cells}]
puts "size: partition $chan_cells placed cells, $chan_lvt LVT (at most $max_chan_lvt)"
puts "size: top $top_cells placed cells, $top_lvt LVT (at most $max_top_lvt)"
puts "size: $copies partitions and the top, $all placed cells (at most $max_cells)"

set failed {}
if {$all > $max_cells} {
    lappend failed "$all placed cells in all"
}
if {$chan_lvt > $max_chan_lvt} {
    lappend failed "$chan_lvt LVT cells in the partition"
}
if {$top_lvt > $max_top_lvt} {
    lappend failed "$top_lvt LVT cells at the top"
}
if {[llength $failed]} {
    puts "size: FAILED: [join $failed {, }]"
    exit 1
}
puts "size: cell budget passed"
