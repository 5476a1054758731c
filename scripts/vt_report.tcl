#!/usr/bin/env tclsh
# Threshold-voltage report

if {![llength $argv]} {
    puts stderr "usage: vt_report.tcl NETLIST.v|LAYOUT.def ..."
    exit 2
}

# The flavour of a kit cell by its name, or the kind of anything else
proc flavour {cell} {
    if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $cell -> suffix]} {
        return [dict get {R RVT L LVT SL SLVT SRAM SRAM} $suffix]
    }
    if {[string match fakeregfile_* $cell] || [string match fakeram* $cell]} {
        return macro
    }
    return other
}

# Cells of a DEF, from its COMPONENTS section
proc def_counts {text} {
    set counts {}
    set inside 0
    foreach line [split $text \n] {
        if {[regexp {^\s*COMPONENTS\s+\d+} $line]} {
            set inside 1
        } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> cell]} {
            dict incr counts $cell
        }
    }
    return $counts
}

# Cells of a structural Verilog netlist, one instance a line as netlist
# writers put them, with each module counted as often as the top instantiates it
proc verilog_counts {text} {
    set modules {}
    set used {}
    set module ""
    foreach line [split $text \n] {
        if {[regexp {^\s*module\s+([^\s(;]+)} $line -> module]} {
            dict set modules $module {}
        } elseif {[regexp {^\s*endmodule} $line]} {
            set module ""
        } elseif {$module ne "" && [regexp {^\s*(\\?[A-Za-z_][A-Za-z0-9_$]*)\s+(#\s*\(.*\)\s*)?\\?[^\s(]+\s*\(} $line -> cell]} {
            if {$cell in {input output inout wire reg assign supply0 supply1 tri module}} {
                continue
            }
            set cells [dict get $modules $module]
            dict incr cells $cell
            dict set modules $module $cells
            dict set used $cell 1
        }
    }
    set tops [lmap name [dict keys $modules] {expr {[dict exists $used $name] ? [continue] : $name}}]
    if {[llength $tops] != 1} {
        error "expected one top module, found [llength $tops]: $tops"
    }
    return [flatten $modules [lindex $tops 0]]
}

proc flatten {modules name} {
    set counts {}
    dict for {cell count} [dict get $modules $name] {
        if {[dict exists $modules $cell]} {
            dict for {leaf number} [flatten $modules $cell] {
                dict incr counts $leaf [expr {$count * $number}]
            }
        } else {
            dict incr counts $cell $count
        }
    }
    return $counts
}

set slvt 0
foreach file $argv {
    if {![file exists $file]} {
        puts stderr "vt: $file does not exist"
        exit 1
    }
    puts "vt: reading $file"
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[string match *.def $file]} {
        set counts [def_counts $text]
    } else {
        set counts [verilog_counts $text]
    }

    # Count by flavour
    set totals [dict create RVT 0 LVT 0 SLVT 0 SRAM 0 macro 0 other 0]
    set named {}
    dict for {cell count} $counts {
        set kind [flavour $cell]
        dict incr totals $kind $count
        if {$kind in {SLVT SRAM other}} {
            dict lappend named $kind $cell
        }
    }
    set cells [expr {[dict get $totals RVT] + [dict get $totals LVT] + [dict get $totals SLVT] + [dict get $totals SRAM]}]
    if {!$cells} {
        puts stderr "vt: no kit cells in $file"
        exit 1
    }
    puts [format "%-8s %10s %8s" flavour instances share]
    foreach kind {RVT LVT SLVT SRAM} {
        puts [format "%-8s %10d %7.2f%%" $kind [dict get $totals $kind] [expr {100.0 * [dict get $totals $kind] / $cells}]]
    }
    puts [format "%-8s %10d" macros [dict get $totals macro]]
    if {[dict get $totals other]} {
        puts [format "%-8s %10d   %s" other [dict get $totals other] [lrange [dict get $named other] 0 9]]
    }
    if {[dict get $totals SLVT] || [dict get $totals SRAM]} {
        set found [concat [expr {[dict exists $named SLVT] ? [dict get $named SLVT] : {}}] [expr {[dict exists $named SRAM] ? [dict get $named SRAM] : {}}]]
        puts "vt: FAILED, $file has [expr {[dict get $totals SLVT] + [dict get $totals SRAM]}] cells outside RVT and LVT: [lrange $found 0 9]"
        incr slvt
    } else {
        puts "vt: passed, $file has no SLVT cell"
    }
}
exit [expr {$slvt ? 1 : 0}]
