set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net in the netlist"
}

# FLOP SWAP
# Each DFFHQNxN takes the SDFHxN of its flavour, same drive and the same
# inverted output. Nets are moved by hand, because swapMaster refuses masters
# with extra pins. SI stays open until the chains are stitched after placement.
set swapped 0
set flops {}
set refused {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend refused "[$inst getName] ($master_name)"
    }
}
if {[llength $refused]} {
    error "flops without a scan twin: [join [lrange $refused 0 9] {, }]"
}

foreach inst $flops {
    regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for SDFH"
