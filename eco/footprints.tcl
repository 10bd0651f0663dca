proc footprint {master} {
    set shape [list size [$master getWidth] [$master getHeight]]
    set pins {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [box_shape $box]
            }
        }
        dict set pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
    }
    foreach name [lsort [dict keys $pins]] {
        lappend shape pin $name [dict get $pins $name]
    }
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] in {ROUTING CUT}} {
            lappend obstructions [box_shape $box]
        }
    }
    lappend shape obstructions [lsort $obstructions]
    return $shape
}

proc box_shape {box} {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        set name [[$box getTechVia] getName]
    } else {
        set name [$layer getName]
    }
    return [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# KIT CELLS
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

set masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set masters [$master getName] $master
    }
}

# EACH FASTER CELL AGAINST ITS RVT TWIN
# The flavours differ only in the threshold implant, which lies outside the
# routing and cut layers, so a swap needs no routing.
set pairs 0
set failures 0
dict for {name master} $masters {
    if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $name -> base flavour]} {
        continue
    }
    set twin ${base}_ASAP7_75t_R
    if {![dict exists $masters $twin]} {
        puts "FOOTPRINT FAIL $name has no RVT twin"
        incr failures
        continue
    }
    incr pairs
    if {[footprint $master] ne [footprint [dict get $masters $twin]]} {
        puts "FOOTPRINT FAIL $name differs from $twin in size, pins or obstructions"
        incr failures
    }
}

if {$pairs == 0 || $failures > 0} {
    puts "FOOTPRINT FAIL $failures of $pairs pairs"
    exit 1
}
puts "FOOTPRINT PASS $pairs pairs"
