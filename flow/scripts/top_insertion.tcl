# Insertion delay of a block from its timing view

# Give the rising clock tree path delay of a timing view at the given
# input slew, interpolated in its table, or 0 if the view has none.
proc insertion_delay {library slew} {
    set stream [open $library]
    set text [read $stream]
    close $stream
    if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        return 0.0
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    regexp $pattern $text -> slews
    set slews [split $slews ,]
    for {set index 1} {$index < [llength $slews]} {incr index} {
        if {$slew <= [lindex $slews $index] || $index == [llength $slews] - 1} {
            break
        }
    }
    set low [lindex $slews [expr {$index - 1}]]
    set high [lindex $slews $index]
    set share [expr {($slew - $low) / ($high - $low)}]
    return [expr {[lindex $values [expr {$index - 1}]] * (1 - $share) + [lindex $values $index] * $share}]
}
