source $::env(FLOW_DIR)/libraries.tcl

set out_dir $::env(STAGE_DIR)

# CELLS AND NETLIST
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_verilog $::env(NETLIST)
link_design bvh_emitter

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# The swap comes before sizing, so the outline counts the scan flops.
source $::env(FLOW_DIR)/scan_replace.tcl

# OUTLINE
# The core holds cells and macros at 54%, and the die is exactly twice as
# wide as it is tall, with a 1.08 um margin (four rows) for the pins. The die
# height h solves (2h - 2m)(h - 2m) = core area for the margin m, and is then
# rounded to whole rows.
set utilization 0.54
set margin 1.08
set row_height 0.27

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {(6 * $margin + sqrt(4 * $margin * $margin + 8 * $core_target)) / 4}]
set rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {2 * $core_height + 2 * $margin}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# KEEP-OUT
# 24 x 24 um for the monitor of the top level, centred at 40% of the core
# width and 60% of its height. Rows are cut under it, and it blocks
# placement and every metal layer, so the grid and the router leave it empty.
set keepout_size 24.0
set keepout_x [expr {$core_left + 0.4 * $core_width - $keepout_size / 2}]
set keepout_y [expr {$core_bottom + 0.6 * $core_height - $keepout_size / 2}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] ko_x0 ko_y0 ko_x1 ko_y1

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ko_y0 || [$box yMin] >= $ko_y1} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$box xMin]
    set row_y [$box yMin]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($ko_x0 - $row_x) / $site_width}]
    set east_x [expr {$row_x + (($ko_x1 - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_end - $east_x) / $site_width}]
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
}

odb::dbBlockage_create $block $ko_x0 $ko_y0 $ko_x1 $ko_y1
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $ko_x0 $ko_y0 $ko_x1 $ko_y1
    }
}

# MACROS
# Each treelet owns an even and an odd node-buffer macro. A pair stands flush
# with the north edge, its two macros facing a 25 um channel: the west one is
# mirrored (MY) so that its pins, on the left edge in R0, face east. Treelet 0
# sits west of the keep-out and treelet 1 east of it, 5 um clear of it.
# Macros go down to the next M4 track, so their pins stay on track.
proc find_macro {block master part} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string first $part [$inst getName]] >= 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master under $part, found [llength $found]"
    }
    return [lindex $found 0]
}

set nb_width 33.25
set nb_height 84.0
set nb_channel 25.0
set keepout_clearance 5.0
set pair_width [expr {2 * $nb_width + $nb_channel}]
set nb_y [expr {floor(($core_top - $nb_height) / 0.048) * 0.048}]
set pair0_x [expr {$keepout_x - $keepout_clearance - $pair_width}]
set pair1_x [expr {$keepout_x + $keepout_size + $keepout_clearance}]

set macro_places [list \
    fakeram7_256x256 u_nb_t0_even $pair0_x MY \
    fakeram7_256x256 u_nb_t0_odd [expr {$pair0_x + $nb_width + $nb_channel}] R0 \
    fakeram7_256x256 u_nb_t1_even $pair1_x MY \
    fakeram7_256x256 u_nb_t1_odd [expr {$pair1_x + $nb_width + $nb_channel}] R0]

# The FIFO macros stand flush with the south edge, east of centre, clear of a
# 20 um strip for the AXI master. u_fifo_0 and u_fifo_1 face a 20 um channel,
# u_fifo_2 stands back to back with u_fifo_1 and faces the strip.
set fifo_width 33.25
set fifo_channel 20.0
set axi_strip 20.0
set fifo2_x [expr {$core_right - $axi_strip - $fifo_width}]
set fifo1_x [expr {$fifo2_x - $fifo_width}]
set fifo0_x [expr {$fifo1_x - $fifo_channel - $fifo_width}]
lappend macro_places \
    fakeram7_64x256 u_fifo_0 $fifo0_x MY \
    fakeram7_64x256 u_fifo_1 $fifo1_x R0 \
    fakeram7_64x256 u_fifo_2 $fifo2_x MY

foreach {master part x orient} $macro_places {
    set inst [find_macro $block $master $part]
    set y [expr {$master eq "fakeram7_256x256" ? $nb_y : $core_bottom}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# TAPS
# Rows are cut 2 um around the macros. TAPCELL doubles as the end cap, so
# every cut row ends on a tap.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 -halo_width_x 2 -halo_width_y 2

# PINS
suppress_message PPL 70
# Pins sit on tracks at an even pitch, whole tracks apart, in port order.
# An edge takes a second layer when one layer would need pins closer than
# four tracks.
proc port_names {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

proc place_edge {block edge names layers low high} {
    set tech [$block getTech]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set count [llength $names]
    set pitch_tracks {}
    foreach layer_count {1 2} {
        set used [lrange $layers 0 [expr {$layer_count - 1}]]
        set pitch [expr {($high - $low) / ceil(double($count) / $layer_count)}]
        set fits 1
        foreach layer_name $used {
            set grid [[$tech findLayer $layer_name] getPitch]
            if {$pitch * $dbu < 4 * $grid} {
                set fits 0
            }
        }
        if {$fits} {
            break
        }
    }
    if {!$fits} {
        error "$count pins do not fit on the $edge edge between $low and $high um"
    }
    set per_layer [expr {int(ceil(double($count) / [llength $used]))}]
    set index 0
    foreach name $names {
        set layer_name [lindex $used [expr {$index % [llength $used]}]]
        set slot [expr {$index / [llength $used]}]
        set layer [$tech findLayer $layer_name]
        set tracks [expr {$edge in {west east} ? [[$block findTrackGrid $layer] getGridY] : [[$block findTrackGrid $layer] getGridX]}]
        set offset [expr {[lindex $tracks 0] / double($dbu)}]
        set track [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
        set width [expr {[$layer getWidth] / double($dbu)}]
        set step [expr {floor(($high - $low) / $per_layer / $track) * $track}]
        set start [expr {$low + (($high - $low) - ($per_layer - 1) * $step) / 2}]
        set along [expr {$offset + round(($start + $slot * $step - $offset) / $track) * $track}]
        switch $edge {
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $along]; set size [list 0.192 $width] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list 0.192 $width] }
            south { set location [list $along [expr {[$die yMin] / double($dbu)}]]; set size [list $width 0.192] }
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width 0.192] }
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    puts [format "pins: %-5s %4d on %-5s pitch %.3f um a layer" $edge $count $used $step]
}

set west_pins [concat {bn_valid bn_ready bn_last} [lrange [port_names $block bn_data*] 0 127] \
    {clk rst_n} [lrange [port_names $block bn_data*] 128 end]]
set east_pins [concat [port_names $block axi_aw*] [port_names $block axi_w*] [port_names $block axi_b*]]
set north_pins [concat {cfg_clk cfg_rst_n} [port_names $block ring_*]]
set south_pins [concat {scan_en test_mode} [port_names $block scan_in*] [port_names $block scan_out*]]

set pin_inset 2.0
place_edge $block west $west_pins {M4 M6} [expr {$core_bottom + $pin_inset}] [expr {$core_top - $pin_inset}]
place_edge $block east $east_pins {M4 M6} [expr {$core_bottom + $pin_inset}] [expr {$core_top - $pin_inset}]
place_edge $block north $north_pins {M5 M7} \
    [expr {$pair0_x + $pair_width + $pin_inset}] [expr {$pair1_x - $pin_inset}]
place_edge $block south $south_pins {M5 M7} \
    [expr {$core_left + $pin_inset}] [expr {$fifo0_x - $pin_inset}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a pin: [lrange $unplaced 0 9]"
}

# REPORT
set report [open $out_dir/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
puts $report [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "keepout_um %.3f %.3f %.3f %.3f" {*}$keepout]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $report [format "macro %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
close $report

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
