# Tables of the added-cell analysis

# Write rows as CSV, quoting fields with commas or quotes
proc write_csv {file header rows} {
    set channel [open $file w]
    puts $channel [join $header ,]
    foreach row $rows {
        set fields {}
        foreach field $row {
            if {[regexp {[,"]} $field]} {
                set field "\"[string map {\" \"\"} $field]\""
            }
            lappend fields $field
        }
        puts $channel [join $fields ,]
    }
    close $channel
}
