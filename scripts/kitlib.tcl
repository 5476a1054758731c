#!/usr/bin/env tclsh
# Kit library without SLVT

if {[llength $argv] != 1} {
    puts stderr "usage: kitlib.tcl OUTPUT_FOLDER"
    exit 2
}
set out [lindex $argv 0]
if {![info exists env(FLOW_HOME)]} {
    puts stderr "kitlib: FLOW_HOME is not set, so the kit cannot be found"
    exit 1
}
set platform [file join $env(FLOW_HOME) platforms asap7]

proc fail {text} {
    puts stderr "kitlib: $text"
    exit 1
}

# Copy a kit file, following a link to the file that it names
proc take {source folder} {
    if {![file exists $source]} {
        fail "missing in the kit: $source"
    }
    set real $source
    while {[file type $real] eq "link"} {
        set real [file join [file dirname $real] [file readlink $real]]
    }
    file mkdir $folder
    set target [file join $folder [file tail $source]]
    file copy -force $real $target
    return $target
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

proc cell_names {liberty} {
    regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $liberty]
}

file delete -force $out
file mkdir $out

# Liberty of the standard cells, by corner and Vt
set families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set flavours {RVT R LVT L}
array set liberty {}
foreach corner {SS TT FF} {
    set liberty($corner) {}
    foreach {vt suffix} $flavours {
        foreach {family release} $families {
            set name asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib
            if {$family ne "SEQ"} {
                append name .gz
            }
            set copy [take [file join $platform lib NLDM $name] [file join $out lib $corner]]
            set found {}
            foreach {match cell} [cell_names $copy] {
                lappend found $cell
            }
            if {![llength $found]} {
                fail "no cells in $copy"
            }
            foreach cell $found {
                if {![string match *_ASAP7_75t_$suffix $cell]} {
                    fail "$cell in $copy is not $vt"
                }
            }
            lappend liberty($corner) $copy
        }
    }
    puts "kitlib: $corner Liberty, [llength $liberty($corner)] files"
}

# Register file views, typical only
set macros {fakeregfile_64x64 fakeregfile_128x64}
set macro_liberty {}
set macro_lef {}
foreach macro $macros {
    lappend macro_liberty [take [file join $platform lib NLDM $macro.lib] [file join $out lib macro]]
    lappend macro_lef [take [file join $platform lef $macro.lef] [file join $out lef]]
}

# Technology and cell LEF
set tech_lef [take [file join $platform lef asap7_tech_1x_201209.lef] [file join $out lef]]
set cell_lef {}
array set cells {}
foreach {vt suffix} $flavours {
    set copy [take [file join $platform lef asap7sc7p5t_28_${suffix}_1x_220121a.lef] [file join $out lef]]
    lappend cell_lef $copy
    set cells($vt) [lsort [regexp -all -inline -line {^MACRO\s+(\S+)} [read_text $copy]]]
    set cells($vt) [lmap {match cell} $cells($vt) {set cell}]
    foreach cell $cells($vt) {
        if {![string match *_ASAP7_75t_$suffix $cell]} {
            fail "$cell in $copy is not $vt"
        }
    }
    puts "kitlib: $vt LEF, [llength $cells($vt)] cells"
}

# Cell lists
file mkdir [file join $out cells]
foreach vt {RVT LVT} {
    set channel [open [file join $out cells [string tolower $vt].txt] w]
    puts $channel [join $cells($vt) \n]
    close $channel
}
set channel [open [file join $out cells macros.txt] w]
puts $channel [join $macros \n]
close $channel

# Cells that no step may use. DFFHQx4 and DFFLQx4 have no scan twin. The kit bars
# its smallest cells (xp and x1p sizes) because their pins are hard to reach.
set dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
}

# Synthesis also leaves scan flops, latches and asynchronous flops alone,
# because scan is inserted in the layout and resets are synchronous
set dont_use_synth [concat $dont_use {
    SDF*_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_*
    DLLx*_ASAP7_75t_*
}]
foreach {name list} [list dont_use.txt $dont_use dont_use_synth.txt $dont_use_synth] {
    set channel [open [file join $out cells $name] w]
    puts $channel [join $list \n]
    close $channel
}

# Settings for Tcl scripts
set channel [open [file join $out kit.tcl] w]
puts $channel "set kit_platform [list $platform]"
puts $channel "set kit_tech_lef [list $tech_lef]"
puts $channel "set kit_cell_lef [list $cell_lef]"
puts $channel "set kit_macro_lef [list $macro_lef]"
foreach corner {SS TT FF} {
    puts $channel "set kit_liberty($corner) [list $liberty($corner)]"
}
puts $channel "set kit_macro_liberty [list $macro_liberty]"
puts $channel "set kit_macros [list $macros]"
puts $channel "set kit_dont_use [list [list {*}$dont_use]]"
puts $channel "set kit_dont_use_synth [list [list {*}$dont_use_synth]]"
puts $channel "set kit_site asap7sc7p5t"
puts $channel "set kit_tap_cell TAPCELL_ASAP7_75t_R"
close $channel

# Settings for make
set channel [open [file join $out kit.mk] w]
puts $channel "KIT_TECH_LEF := $tech_lef"
puts $channel "KIT_CELL_LEF := $cell_lef"
puts $channel "KIT_MACRO_LEF := $macro_lef"
foreach corner {SS TT FF} {
    puts $channel "KIT_LIBERTY_$corner := $liberty($corner)"
}
puts $channel "KIT_MACRO_LIBERTY := $macro_liberty"
close $channel

puts "kitlib: done in $out"
