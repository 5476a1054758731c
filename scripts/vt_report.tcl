#!/usr/bin/env tclsh
# Threshold-voltage report

set usage "usage: vt_report.tcl \[--lef FILE.lef\]... NETLIST.v|LAYOUT.def ..."
set lefs {}
set files {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set argument [lindex $argv $index]
    if {$argument eq "--lef"} {
        incr index
        lappend lefs [lindex $argv $index]
    } else {
        lappend files $argument
    }
}
if {![llength $files]} {
    puts stderr $usage
    exit 2
}

# The kit's cell and macro LEF, as the library step lists them, give the
# cells' sizes, classes and output pins for a DEF
if {[file exists build/lib/kit.tcl]} {
    source build/lib/kit.tcl
    set lefs [concat $kit_cell_lef $kit_macro_lef $lefs]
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

# Size, class and output pins of every macro of the LEF files
proc read_lef_masters {files} {
    set masters {}
    foreach file $files {
        set channel [open $file]
        set name ""
        set pin ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
                dict set masters $name [dict create area 0.0 class "" outputs {}]
            } elseif {$name eq ""} {
                continue
            } elseif {[regexp {^\s*CLASS\s+([^;]+);} $line -> class] && $pin eq ""} {
                dict set masters $name class [string trim $class]
            } elseif {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
                dict set masters $name area [expr {$width * $height}]
            } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+OUTPUT} $line]} {
                dict with masters $name {lappend outputs $pin}
            } elseif {$pin ne "" && [regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $pin]\\s*$" $line]} {
                set pin ""
            } elseif {[regexp "^\\s*END\\s+$name\\s*$" $line]} {
                set name ""
            }
        }
        close $channel
    }
    return $masters
}

# The master of an SLVT cell, which has no LEF here, is sized as its RVT twin
proc master_of {masters cell} {
    if {[dict exists $masters $cell]} {
        return [dict get $masters $cell]
    }
    set twin [regsub {_ASAP7_75t_SL$} $cell _ASAP7_75t_R]
    if {[dict exists $masters $twin]} {
        return [dict get $masters $twin]
    }
    error "vt: no LEF for $cell"
}

# Components and the instances that drive a clock net, from a DEF
proc read_def {file} {
    set components {}
    set drivers {}
    set section ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(COMPONENTS|NETS)\s+\d+} $line -> section]} {
            continue
        }
        if {[regexp {^\s*END\s+(COMPONENTS|NETS)} $line]} {
            set section ""
            continue
        }
        if {$section eq "COMPONENTS"} {
            if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> inst cell]} {
                dict set components $inst $cell
            }
        } elseif {$section eq "NETS"} {
            if {[regexp {^\s*-\s+\S+(.*)$} $line -> rest]} {
                set pins {}
                set open 1
                set line $rest
            }
            if {$open} {
                set plus [string first + $line]
                set head [expr {$plus < 0 ? $line : [string range $line 0 $plus-1]}]
                foreach {match inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $head] {
                    lappend pins $inst $pin
                }
                if {$plus >= 0} {
                    set open 0
                    if {[regexp {\+\s*USE\s+CLOCK} $line]} {
                        lappend drivers $pins
                    }
                }
            }
        }
    }
    close $channel
    return [list $components $drivers]
}

# Kind of each instance of a DEF. Fill and taps go by their LEF class, the
# clock tree is every cell that drives a clock net (clock gates included),
# and the other added cells go by the names that the flow's steps give them.
proc def_kinds {components clock_nets masters} {
    set clock {}
    foreach pins $clock_nets {
        foreach {inst pin} $pins {
            if {$inst eq "PIN" || ![dict exists $components $inst]} {
                continue
            }
            set master [master_of $masters [dict get $components $inst]]
            if {$pin in [dict get $master outputs]} {
                dict set clock $inst 1
            }
        }
    }
    set kinds {}
    dict for {inst cell} $components {
        set class [dict get [master_of $masters $cell] class]
        if {[string match "CORE SPACER*" $class]} {
            set kind fill
        } elseif {[string match "CORE WELLTAP*" $class] || [string match "ENDCAP*" $class]} {
            set kind taps
        } elseif {[string match BLOCK* $class] || [flavour $cell] eq "macro"} {
            set kind macros
        } elseif {[dict exists $clock $inst]} {
            set kind clock
        } elseif {[string match hold* $inst]} {
            set kind hold
        } elseif {[regexp {^(rebuffer|load_slew|split|wire|max_length|max_cap|fanout)} $inst]} {
            set kind repair
        } elseif {[regexp {^(port_)?(input|output)\d} $inst]} {
            set kind ports
        } else {
            set kind logic
        }
        dict set kinds $inst $kind
    }
    return $kinds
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

# Table of instances and area by kind and Vt for a DEF. Returns the SLVT
# count, the cells of no known flavour and the count of all but fill, taps
# and macros.
proc def_table {file masters} {
    lassign [read_def $file] components clock_nets
    set kinds [def_kinds $components $clock_nets $masters]
    set table {}
    set strange {}
    dict for {inst cell} $components {
        set kind [dict get $kinds $inst]
        set vt [expr {$kind eq "macros" ? "RVT" : [flavour $cell]}]
        if {$vt ni {RVT LVT SLVT}} {
            lappend strange $cell
            continue
        }
        set area [dict get [master_of $masters $cell] area]
        set entry [expr {[dict exists $table $kind $vt] ? [dict get $table $kind $vt] : {0 0.0}}]
        dict set table $kind $vt [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $area}]]
    }

    # Print a row a kind, then the cells without fill, taps and macros
    puts [format "%-16s %9s %11s %9s %11s %9s %11s" kind RVT "RVT um2" LVT "LVT um2" SLVT "SLVT um2"]
    set rows {logic "logic" ports "port buffers" clock "clock tree" hold "hold buffers" repair "repair buffers" fill "fill" taps "taps, end caps"}
    set totals {RVT {0 0.0} LVT {0 0.0} SLVT {0 0.0}}
    set slvt 0
    foreach {kind label} $rows {
        set line [format "%-16s" $label]
        foreach vt {RVT LVT SLVT} {
            lassign [expr {[dict exists $table $kind $vt] ? [dict get $table $kind $vt] : {0 0.0}}] count area
            append line [format " %9d %11.1f" $count $area]
            if {$vt eq "SLVT"} {
                incr slvt $count
            }
            if {$kind ni {fill taps}} {
                lassign [dict get $totals $vt] all sum
                dict set totals $vt [list [expr {$all + $count}] [expr {$sum + $area}]]
            }
        }
        puts $line
    }
    lassign [expr {[dict exists $table macros RVT] ? [dict get $table macros RVT] : {0 0.0}}] count area
    puts [format "%-16s %9d %11.1f   (no Vt)" "macros, blocks" $count $area]
    set cells [tcl::mathop::+ {*}[lmap vt {RVT LVT SLVT} {lindex [dict get $totals $vt] 0}]]
    set area [tcl::mathop::+ {*}[lmap vt {RVT LVT SLVT} {lindex [dict get $totals $vt] 1}]]
    set line [format "%-16s" "cells"]
    set shares [format "%-16s" "share"]
    foreach vt {RVT LVT SLVT} {
        lassign [dict get $totals $vt] count sum
        append line [format " %9d %11.1f" $count $sum]
        if {$cells} {
            append shares [format " %8.2f%% %10.2f%%" [expr {100.0 * $count / $cells}] [expr {100.0 * $sum / $area}]]
        }
    }
    puts $line
    puts $shares
    return [list $slvt [lsort -unique $strange] $cells]
}

set failed 0
set masters {}
foreach file $files {
    if {![file exists $file]} {
        puts stderr "vt: $file does not exist"
        exit 1
    }
    puts "vt: reading $file"
    if {[string match *.def $file]} {
        if {![dict size $masters]} {
            if {![llength $lefs]} {
                puts stderr "vt: a DEF needs the cells' LEF, from build/lib/kit.tcl or --lef"
                exit 1
            }
            set masters [read_lef_masters $lefs]
        }
        lassign [def_table $file $masters] slvt strange cells
        if {!$cells} {
            puts stderr "vt: no kit cells in $file"
            exit 1
        }
        if {$slvt || [llength $strange]} {
            set text "$slvt SLVT cells"
            if {[llength $strange]} {
                append text " and cells of [llength $strange] masters outside RVT and LVT: [lrange $strange 0 9]"
            }
            puts "vt: FAILED, $file has $text"
            incr failed
        } else {
            puts "vt: passed, $file has no SLVT cell"
        }
        continue
    }

    # Count a netlist by flavour
    set channel [open $file]
    set text [read $channel]
    close $channel
    set counts [verilog_counts $text]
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
        incr failed
    } else {
        puts "vt: passed, $file has no SLVT cell"
    }
}
exit [expr {$failed ? 1 : 0}]
