# MODE
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    error "bvh.sdc: set SIGNOFF_MODE to func or shift"
}
switch $mode {
    func {
        set core_period 1176
        set test_value 0
    }
    shift {
        set core_period 10000
        set test_value 1
    }
    default {
        error "bvh.sdc: unknown mode $mode"
    }
}

# CLOCKS
# The kit's libraries set the units, ps and fF.
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# func holds scan_en and test_mode at 0, shift holds both at 1.
set_case_analysis $test_value [get_ports scan_en]
# test_mode reaches only the test enables of the clock gates.
set_case_analysis $test_value [get_ports test_mode]

# PORT GROUPS
set link_inputs [get_ports {bn_valid bn_last bn_data[*]}]
set link_outputs [get_ports bn_ready]
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}]
set axi_outputs [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
    axi_awlock axi_awcache[*] axi_awprot[*] axi_awqos[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set ring_inputs [get_ports {ring_in[*] ring_shift ring_capture ring_update}]
set ring_outputs [get_ports {ring_out[*]}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n cfg_rst_n scan_en test_mode scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $link_inputs $axi_inputs $ring_inputs]
# The builder and the next ring stage sit beside the block, the fabric farther.
set_load 4 [concat $link_outputs $ring_outputs [get_ports {scan_out[*]}]]
set_load 8 $axi_outputs

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# MEAN CLOCK ARRIVAL
# Port budgets count from the mean arrival at the registers once the tree is
# built, and from the clock edge before that.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival cfg_clk]

# BINARY-NODE LINK ON CLK
set_input_delay {*}$core_clock -max 470 $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set_output_delay {*}$core_clock -max 470 $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# AXI4 WRITE MASTER ON CLK
set_input_delay {*}$core_clock -max 590 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 590 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# CONFIGURATION RING ON CFG_CLK
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# SCAN PORTS
# The chains shift at 10 ns from a test controller beside the block, so the
# scan ports take 4 ns, the budget of the ring that runs at the same rate.
# Chain 15 runs on cfg_clk, the others on clk. In func the clk chains' ports
# take half a core period, as they carry no data there.
set scan_budget [expr {$mode eq "shift" ? 4000 : $core_period / 2}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[15]}]

# RESETS
# rst_n and cfg_rst_n are asynchronous and feed only the first stages of
# their synchronizers. One core period keeps the wire to them short.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n cfg_rst_n}]
# An asynchronous pin has no hold check to meet, and the bound above stays.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CROSSINGS BETWEEN CLK AND CFG_CLK
# Enable, status request and acknowledge enter two-stage synchronizers. The
# base and index registers are read two clk edges after the enable
# synchronizer takes its new value, and the status snapshot two cfg_clk edges
# after the acknowledge does. One core period bounds all of them and leaves
# the second period as margin.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold between asynchronous clocks has no fixed phase to check against.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
