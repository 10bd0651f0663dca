# CLEARANCE STRIPS AT THE KEEP-OUT
# A router violation against the keep-out's obstruction can come back beside
# a clearance box that covers only its own place: in run 022 the touch-up
# routed net17455 round the keep-out's south-west corner and up the last M5
# track before its west edge, and the M4 end of the via down to its pin stood
# 0.061 um from the obstruction, 0.6 um south of where the repair stage's
# violation of the same net had been; with a strip on M4 alone, the next
# route of that net put the M6 end of the via up from the same M5 track
# there. For each violation of VIOLATIONS
# against an obstruction, ACTION=add puts a strip STRIP_WIDTH um wide on the
# violation's layer and the routing layers next to it, from M4 to M7, along
# the whole nearest edge of that obstruction, so that no shape of those
# layers can end beside the edge; the strips are listed
# in STRIPS, one a line (layer and box in database units). ACTION=remove
# takes exactly those strips out again after the route. DATABASE is read and
# written in place.
set block_db $::env(DATABASE)
read_db $block_db
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]

proc box_of {object} {
    set box [$object getBBox]
    return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {$::env(ACTION) eq "add"} {
    set width [expr {round($::env(STRIP_WIDTH) * $dbu)}]
    if {$width <= 0} {
        error "STRIP_WIDTH must be above 0"
    }
    set obstructions {}
    foreach obstruction [$block getObstructions] {
        lappend obstructions [box_of $obstruction]
    }
    set strips {}
    set sources ""
    set violations 0
    set channel [open $::env(VIOLATIONS)]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        if {![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                -> x0 y0 x1 y1 layer_name]} {
            continue
        }
        if {[string first obstruction $sources] < 0} {
            continue
        }
        incr violations
        set vx [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
        set vy [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
        # The obstruction of the violation's layer whose edge is nearest.
        set best ""
        set best_distance inf
        foreach entry $obstructions {
            lassign $entry layer ox0 oy0 ox1 oy1
            if {$layer ne $layer_name} {
                continue
            }
            set edges [list \
                W [expr {abs($vx - $ox0) + max(0, $oy0 - $vy, $vy - $oy1)}] \
                E [expr {abs($vx - $ox1) + max(0, $oy0 - $vy, $vy - $oy1)}] \
                S [expr {abs($vy - $oy0) + max(0, $ox0 - $vx, $vx - $ox1)}] \
                N [expr {abs($vy - $oy1) + max(0, $ox0 - $vx, $vx - $ox1)}]]
            foreach {edge distance} $edges {
                if {$distance < $best_distance} {
                    set best [list $edge $ox0 $oy0 $ox1 $oy1]
                    set best_distance $distance
                }
            }
        }
        if {$best eq "" || $best_distance > $dbu} {
            error "violation on $layer_name at ($x0, $y0) has no obstruction edge of its layer within 1 um"
        }
        lassign $best edge ox0 oy0 ox1 oy1
        switch $edge {
            W {set strip [list $layer_name [expr {$ox0 - $width}] $oy0 $ox0 $oy1]}
            E {set strip [list $layer_name $ox1 $oy0 [expr {$ox1 + $width}] $oy1]}
            S {set strip [list $layer_name $ox0 [expr {$oy0 - $width}] $ox1 $oy0]}
            N {set strip [list $layer_name $ox0 $oy1 $ox1 [expr {$oy1 + $width}]]}
        }
        # The same strip on the routing layers just above and below, from M4
        # up: a wire of such a layer along the edge puts the end of its via
        # to the violation's layer there (run 022: the last M5 track before
        # the edge, with an M4 and then an M6 end at 0.061 um).
        set level [[$tech findLayer $layer_name] getRoutingLevel]
        foreach next [list [expr {$level - 1}] $level [expr {$level + 1}]] {
            if {$next < 4 || $next > 7} {
                continue
            }
            set layer [$tech findRoutingLayer $next]
            set next_strip [lreplace $strip 0 0 [$layer getName]]
            if {$next_strip ni $strips} {
                lappend strips $next_strip
                puts "strip on [$layer getName] along the $edge edge of the obstruction at ($ox0 $oy0 $ox1 $oy1): [lrange $strip 1 end]"
            }
        }
    }
    close $channel
    set channel [open $::env(STRIPS) w]
    puts $channel "# Written by flow/keepout_strips.tcl: clearance strips at obstruction edges, layer and box in database units"
    foreach strip $strips {
        lassign $strip layer_name sx0 sy0 sx1 sy1
        odb::dbObstruction_create $block [$tech findLayer $layer_name] $sx0 $sy0 $sx1 $sy1
        puts $channel $strip
    }
    close $channel
    puts "$violations violations against an obstruction; [llength $strips] strips added"
} elseif {$::env(ACTION) eq "remove"} {
    set wanted {}
    set channel [open $::env(STRIPS)]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {![regexp {^(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line]} {
            error "unparsed line of $::env(STRIPS): $line"
        }
        lappend wanted $line
    }
    close $channel
    set removed 0
    foreach obstruction [$block getObstructions] {
        if {[join [box_of $obstruction] " "] in $wanted} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    if {$removed != [llength $wanted]} {
        error "[llength $wanted] strips listed in $::env(STRIPS), $removed found and removed"
    }
    puts "$removed strips removed"
} else {
    error "ACTION must be add or remove"
}
write_db $block_db
