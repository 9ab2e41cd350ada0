# nidd_topo constraints for every mode; a mode file sets sdc_mode, and without one this is func

if {![info exists sdc_mode]} {
    set sdc_mode func
}
if {$sdc_mode ni {func shift capture mbist}} {
    error "sdc_mode is $sdc_mode, not one of func, shift, capture and mbist"
}

# clocks
if {$sdc_mode eq "shift"} {
    set core_period 40.0
    set fabric_period 40.0
    set tap_period 40.0
} else {
    set core_period 8.316
    set fabric_period 20.0
    set tap_period 50.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
create_clock -name tck -period $tap_period [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test mode and scan enable
switch $sdc_mode {
    func {
        # func: test logic off, every flop takes its functional data
        set_case_analysis 0 [get_ports test_mode]
        # func: scan enable low
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # shift: test mode on, so every reset comes straight from its pin
        set_case_analysis 1 [get_ports test_mode]
        # shift: every flop takes its scan input and every clock gate is open
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # capture: test mode on, so every reset comes straight from its pin
        set_case_analysis 1 [get_ports test_mode]
        # capture: flops take their functional data for the at-speed pulses
        set_case_analysis 0 [get_ports scan_en]
    }
    mbist {
        # mbist: test logic off
        set_case_analysis 0 [get_ports test_mode]
        # mbist: scan enable low
        set_case_analysis 0 [get_ports scan_en]
        # mbist: the March controller owns the BIST port of every macro, so only the BIST paths into them are timed
        set_case_analysis 1 [get_pins {u_mbist.bist_enable_q*/Q}]
    }
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
# The block has no pads. Its inputs come from chip-level registers through a buffer of drive 4,
# its clocks from the chip's tree through a drive 8 buffer, and every output drives a register
# pin with about 100 um of wire (15 fF).
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk hclk tck}]
set_load 0.015 [all_outputs]

# transition limits
# Data edges stay below 1.0 ns, about 12% of the core period and under the library's 1.263 ns
# table point, so that no delay is read from the coarse last step of its tables. The SRAM
# inputs keep their own 0.595 ns from their views. Clock edges stay below 0.3 ns at the slow
# corner, which keeps the clock pins near the 150 ps allowed at the typical one.
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.3 [all_clocks]

# port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# core_clk: tower input, cluster output
set core_outside [at_mean_arrival core_clk]
set tower_inputs [get_ports {twr_valid twr_sop twr_data*}]
set_input_delay {*}$core_outside -max 3.0 $tower_inputs
set_input_delay {*}$core_outside -min 0.0 $tower_inputs
set cluster_outputs [get_ports {clu_valid clu_first clu_last clu_data*}]
set_output_delay {*}$core_outside -max 4.2 $cluster_outputs
set_output_delay {*}$core_outside -min 0.0 $cluster_outputs

# core_clk: reset
# The chip releases core_rst_n from its own reset synchronizer on core_clk, as it sends the
# tower words, so the release gets the tower input's window (0 to 3.0 ns). The BIST controller
# takes the reset through a flop that it clears and two more, and clears its registers
# synchronously. The paths from those registers to the status word for the TAP are therefore
# ordinary core_clk paths, and no exception may cover them.
set_input_delay {*}$core_outside -max 3.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]

# hclk: AHB-Lite and its reset
# HRESETn is an AHB signal like the others and gets the same 9 ns window.
set fabric_outside [at_mean_arrival hclk]
set fabric_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata* hresetn}]
set_input_delay {*}$fabric_outside -max 9.0 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0.0 $fabric_inputs
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric_outside -max 9.0 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0 $fabric_outputs

# tck: JTAG and its reset
# The test host changes TMS and TDI on the falling edge of TCK and samples TDO on the rising
# edge, while the TAP samples on the rising edge and launches TDO on the falling edge. We give
# the host and the chip wiring 10 ns of each 25 ns half period. trst_n is released by the chip
# on the rising edge and gets the same 10 ns.
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -clock_fall -max 10.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tap_outside -clock_fall -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tap_outside -max 10.0 [get_ports jtag_tdo]
set_output_delay {*}$tap_outside -min 0.0 [get_ports jtag_tdo]
set_input_delay {*}$tap_outside -max 10.0 [get_ports trst_n]
set_input_delay {*}$tap_outside -min 0.0 [get_ports trst_n]

# scan chains
# Chains 0 to 7 shift on core_clk, chain 8 on hclk and chain 9 on tck. The tester gets 40% of
# the period on each side (16 ns in shift). The same shares hold in the other modes, where
# the ports still have paths but carry nothing.
set scan_share 0.4
foreach {clock period first last} [list core_clk $core_period 0 7 hclk $fabric_period 8 8 tck $tap_period 9 9] {
    set chain_inputs {}
    set chain_outputs {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend chain_inputs "scan_in\[$chain\]"
        lappend chain_outputs "scan_out\[$chain\]"
    }
    set outside [at_mean_arrival $clock]
    set budget [expr {$scan_share * $period}]
    set_input_delay {*}$outside -max $budget [get_ports $chain_inputs]
    set_input_delay {*}$outside -min 0.0 [get_ports $chain_inputs]
    set_output_delay {*}$outside -max $budget [get_ports $chain_outputs]
    set_output_delay {*}$outside -min 0.0 [get_ports $chain_outputs]
}

# clock domain crossings
# Each crossing is a two-flop synchronizer or a handshake whose data is held from request to
# acknowledge, and the receiver reads that data at least one of its own periods after the first
# synchronizer stage can see the request. Bounding every path of a crossing to one period of the
# receiving clock, without latencies, keeps the data ahead of its request. Hold is meaningless
# between unrelated clocks, so it is cut. The bounds stay at the functional periods in shift.
# core_clk to hclk: acknowledge, read data and core reset state
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# core_clk to hclk: no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# hclk to core_clk: request, address and write data
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# hclk to core_clk: no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# core_clk to tck: the BIST status word, its request and the command acknowledge. The word is held
# from its request until the acknowledge comes back, and the TAP takes it two tck edges after its
# first synchronizer stage can see the request, so one tck period on every path keeps the word,
# done and fail bits included, ahead of the request.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# core_clk to tck: no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
# tck to core_clk: BIST command with its request, and the status acknowledge
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# tck to core_clk: no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# tck to core_clk: the TAP reset, which also resets the BIST status sender on core_clk, so that a
# core reset never withdraws a status request. Its assertion must reach the sender within half a
# tck period of the TAP's own flops, so that both ends of the handshake are in reset together.
# The release needs no relation to core_clk, because at release every sender flop already holds
# what its input gives, but the first settle stage, which synchronizes the release.
set_max_delay 25.0 -ignore_clock_latency -from [get_ports trst_n] -to [get_clocks core_clk]
# tck to core_clk: no removal relation between the TAP reset and core_clk
set_false_path -hold -from [get_ports trst_n] -to [get_clocks core_clk]
