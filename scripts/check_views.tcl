set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set out_dir $::env(CHECK_DIR)
set top bvh_emitter
file mkdir $out_dir

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $views/$top.lef
read_liberty $views/${top}_$corner.lib

# PINS OF THE LEF AND THE LIBERTY VIEW
set lef_pins {}
foreach mterm [[[ord::get_db] findMaster $top] getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        foreach layer {M8 M9} {
            if {$layer ni $layers} {
                fail "supply pin $name has no shape on $layer"
            }
        }
        continue
    }
    dict set lef_pins $name [string tolower [$mterm getIoType]]
}
foreach name {VDD VSS} {
    if {[[[ord::get_db] findMaster $top] findMTerm $name] eq "NULL"} {
        fail "the LEF has no supply pin $name"
    }
}
set lib_pins {}
foreach pin [get_lib_pins ${top}_$corner/$top/*] {
    if {![$pin is_bus]} {
        dict set lib_pins [get_name $pin] 1
    }
}
foreach name [dict keys $lef_pins] {
    if {![dict exists $lib_pins $name]} {
        fail "$name is in the LEF but not in the Liberty view"
    }
}
foreach name [dict keys $lib_pins] {
    if {![dict exists $lef_pins $name]} {
        fail "$name is in the Liberty view but not in the LEF"
    }
}

# TEST TOP
# One instance of the block, each signal pin of the LEF wired to a top port
# of the same name.
set widths {}
dict for {name direction} $lef_pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        set width [expr {$bit + 1}]
    } else {
        set base $name
        set width 0
    }
    if {![dict exists $widths $base] || [lindex [dict get $widths $base] 1] < $width} {
        dict set widths $base [list $direction $width]
    }
}
set verilog [open $out_dir/views_top.v w]
puts $verilog "module views_top ([join [dict keys $widths] {, }]);"
dict for {base declaration} $widths {
    lassign $declaration direction width
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $verilog "  $direction $range$base;"
}
set connections {}
foreach base [dict keys $widths] {
    lappend connections ".$base\($base\)"
}
puts $verilog "  $top u_block ([join $connections {, }]);"
puts $verilog "endmodule"
close $verilog
read_verilog $out_dir/views_top.v
link_design views_top

# CLOCKS
# The port budgets count from the mean clock arrival at the block's
# registers, so the outside registers are clocked by virtual clocks that
# arrive at that mean. The block's clocks are propagated from its pins, where
# they arrive at 0, because the models carry the insertion delay in their arcs.
# An ideal clock would move the pins back by the model's clock tree path.
set arrivals [open $views/${top}_${corner}_clocks.txt]
while {[gets $arrivals line] >= 0} {
    lassign $line clock label value
    set mean($clock) $value
}
close $arrivals
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
create_clock -name clk_outside -period 1176
create_clock -name cfg_clk_outside -period 10000
set_clock_latency $mean(clk) [get_clocks clk_outside]
set_clock_latency $mean(cfg_clk) [get_clocks cfg_clk_outside]
set_propagated_clock [get_clocks {clk cfg_clk}]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# PORT BUDGETS
set interfaces {
    bn {clock clk_outside budget 470 load 4 ports {bn_valid bn_ready bn_last bn_data[*]}}
    axi {clock clk_outside budget 590 load 8 ports {axi_*}}
    ring {clock cfg_clk_outside budget 4000 load 4 ports {ring_*}}
}
dict for {interface setting} $interfaces {
    set inputs [get_ports -quiet [dict get $setting ports] -filter "direction == input"]
    set outputs [get_ports -quiet [dict get $setting ports] -filter "direction == output"]
    set clock [dict get $setting clock]
    set budget [dict get $setting budget]
    set_input_delay -clock $clock -max $budget $inputs
    set_input_delay -clock $clock -min 0 $inputs
    set_output_delay -clock $clock -max $budget $outputs
    set_output_delay -clock $clock -min 0 $outputs
    set_load [dict get $setting load] $outputs
}

# PORTS WITHOUT ARCS
# Outputs that are constant and inputs that are never read have no arc. They
# are judged only if the view gives them one.
set free {}
foreach port [get_ports {axi_awid[*] axi_awsize[*] axi_awburst[*] axi_awlock axi_awcache[*] axi_awprot[*]
        axi_awqos[*] axi_bid[*]}] {
    dict set free [get_name $port] 1
}
foreach {bus low high} {bn_data 232 255 axi_awlen 1 7 axi_awaddr 0 5} {
    for {set bit $low} {$bit <= $high} {incr bit} {
        dict set free "$bus\[$bit\]" 1
    }
}

# SLACK BY INTERFACE
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/hold_$corner.rpt
set untimed 1e29
dict for {interface setting} $interfaces {
    foreach side {max min} check {setup hold} {
        set worst $untimed
        set worst_port ""
        set timed 0
        foreach port [get_ports [dict get $setting ports]] {
            set name [get_name $port]
            set slack [get_property $port slack_$side]
            if {$slack eq "" || abs($slack) >= $untimed} {
                if {![dict exists $free $name]} {
                    fail "$interface $check: $name has no arc"
                }
                continue
            }
            incr timed
            if {$slack < 0} {
                fail [format "%s %s: %s %.1f ps" $interface $check $name $slack]
            }
            if {$slack < $worst} {
                set worst $slack
                set worst_port $name
            }
        }
        if {$timed == 0} {
            fail "$interface $check: no port is timed"
        } else {
            puts [format "%s %s %s: %d ports, worst slack %.1f ps at %s" \
                $corner $interface $check $timed $worst $worst_port]
        }
    }
}

if {$failures} {
    puts "VIEWS FAIL $corner: $failures failures"
    exit 1
}
puts "VIEWS PASS $corner"
