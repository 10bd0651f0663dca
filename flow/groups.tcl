# SINK GROUPS
# Splits sinks, each {iterm x y} in DBU, in halves across their longer side
# until every group holds at most max_sinks within a half-perimeter of
# max_span.
proc split_groups {sinks max_sinks max_span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $max_sinks && $width + $height <= $max_span} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set groups [expr {max(2, int(ceil(double([llength $sinks]) / $max_sinks)))}]
    set cut [expr {int(ceil($groups / 2.0)) * [llength $sinks] / $groups}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $max_sinks $max_span] \
        [split_groups [lrange $sorted $cut end] $max_sinks $max_span]]
}

proc group_centre {group} {
    set x 0
    set y 0
    foreach sink $group {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}
