# NET NAMES
# A net that bears an instance's name loses its parasitics in every SPEF
# reader, since a node such as scan_enable_0_174:270 reads as pin 270 of the
# instance. Run 010 placed 1,132 scan-enable buffers whose output nets had
# their names, so any such net is renamed before extraction.
proc rename_instance_nets {block} {
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            if {![$net rename ${name}_net]} {
                error "net $name could not be renamed"
            }
            incr renamed
        }
    }
    puts "nets renamed apart from instances: $renamed"
}

# EXTRACTION
# The kit has one set of extraction rules, so both corners read one SPEF.
proc extract_routed {platform_dir spef} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}

# A SESSION OF ITS OWN
# With EXTRACT_SESSION=1, this script reads DATABASE and writes the renamed
# database and its SPEF there (extracted.odb, extracted.spef), for a repair
# round on a routed database (make repair-setup).
if {[info exists ::env(EXTRACT_SESSION)] && $::env(EXTRACT_SESSION) eq "1"} {
    source $::env(FLOW_DIR)/corners.tcl
    read_db $::env(DATABASE)
    rename_instance_nets [ord::get_db_block]
    write_db $::env(STAGE_DIR)/extracted.odb
    extract_routed $platform_dir $::env(STAGE_DIR)/extracted.spef
}
