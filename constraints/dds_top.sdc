# times in ps, capacitance in fF
source /opt/signoff/sdc.tcl

set sdc_mode flow
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {flow func func_swoff mbist scan_shift}} {
  error "dds_top.sdc: unknown mode $sdc_mode"
}

# clocks
# scan shift runs every clock at 10 ns, the test clock included, so that
# the TAP registers stay clocked.
if {$sdc_mode eq "scan_shift"} {
  set core_period 10000.0
  set fabric_period 10000.0
  set test_period 10000.0
} else {
  set core_period 888.89
  set fabric_period 4000.0
  set test_period 20000.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
create_clock -name test_clk -period $test_period [get_ports test_clk]
# setup uncertainty is 3 percent of the period, rounded up to 0.1 ps as the limits state it
foreach {clock period} [list core_clk $core_period fabric_clk $fabric_period test_clk $test_period] {
  set_clock_uncertainty -setup [expr {ceil(0.03 * $period * 10.0) / 10.0}] [get_clocks $clock]
  set_clock_uncertainty -hold 8.0 [get_clocks $clock]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode holds
switch $sdc_mode {
  func {
    # functional use keeps scan off and the SRAM ports with the lanes
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
    set_case_analysis 0 [get_pins u_slice*/bist_sel]
  }
  func_swoff {
    # as func, with the clamps of the switched slices closed, so that
    # nothing from slices 4 to 7 reaches the always-on logic
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
    set_case_analysis 0 [get_pins u_slice*/bist_sel]
    set_case_analysis 0 [get_pins *g_switched*u_clamp*u_and/B]
  }
  mbist {
    # memory BIST owns every SRAM port at speed, with scan off
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
    set_case_analysis 1 [get_pins u_slice*/bist_sel]
  }
  scan_shift {
    # shift runs with scan_mode and scan_en held high
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# port budgets count from the mean clock arrival at each clock's registers.
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set test_outside [at_mean_arrival test_clk]

# AHB-Lite, 45 percent of the fabric period
# fabric_rst_n is released synchronously to fabric_clk, so it is timed
# with the AHB inputs.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready fabric_rst_n}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max [expr {0.45 * $fabric_period}] $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max [expr {0.45 * $fabric_period}] $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# move trigger, 50 percent of the core period
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports move_trigger]
set_input_delay {*}$core_outside -min 0.0 [get_ports move_trigger]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports move_busy]
set_output_delay {*}$core_outside -min 0.0 [get_ports move_busy]

# sample links, 35 percent of the core period
set link_inputs [get_ports {link0_ready link1_ready}]
set link_outputs [get_ports {link0_data[*] link0_valid link0_last link1_data[*] link1_valid link1_last}]
set_input_delay {*}$core_outside -max [expr {0.35 * $core_period}] $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs
set_output_delay {*}$core_outside -max [expr {0.35 * $core_period}] $link_outputs
set_output_delay {*}$core_outside -min 0.0 $link_outputs

# TAP
# tdi and tms are sampled on the rising edge and tdo changes on the
# falling edge, so tdo has half a period less the budget.
set tap_inputs [get_ports {test_tms test_tdi}]
set_input_delay {*}$test_outside -max [expr {0.40 * $test_period}] $tap_inputs
set_input_delay {*}$test_outside -min 0.0 $tap_inputs
set_output_delay {*}$test_outside -max [expr {0.25 * $test_period}] [get_ports test_tdo]
set_output_delay {*}$test_outside -min 0.0 [get_ports test_tdo]

# scan
# chains 0 to 17 shift on the core clock (the slices' chains and the top's
# two core chains) and chain 18 on the fabric clock. the enables are
# static and timed with the core clock, whose registers they reach.
# outside scan_shift a chain's ports carry only its last flop, which
# nothing reads, so they keep a tenth of the period there. slice 7's
# chains end about 450 um from their west-edge pins.
if {$sdc_mode eq "scan_shift"} {
  set scan_share 0.40
} else {
  set scan_share 0.10
}
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max [expr {$scan_share * $fabric_period}] [get_ports scan_in[18]]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports scan_in[18]]
set_output_delay {*}$fabric_outside -max [expr {$scan_share * $fabric_period}] [get_ports scan_out[18]]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports scan_out[18]]

# clock crossings
# every crossing goes through a synchronizer or the host bridge FIFO. each
# is bounded by one core period from launch to capture, without clock
# latency, and has no hold check, because the clocks have no phase
# relation.
set crossing_bound $core_period

# first stages of the two-flop synchronizers, whose D takes only a foreign
# signal (SI stays timed, since the shift path comes from the same clock)
set_max_delay -ignore_clock_latency $crossing_bound -to [get_pins *stage_first*/D]
# no hold relation on a synchronizer's input
set_false_path -hold -to [get_pins *stage_first*/D]

# request FIFO words, read in the core domain behind the synchronized write pointer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells *u_request_fifo?entries*] -to [get_clocks core_clk]
# no hold relation on FIFO words read in the other domain
set_false_path -hold -from [get_cells *u_request_fifo?entries*] -to [get_clocks core_clk]

# response FIFO words, read in the fabric domain behind the synchronized write pointer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells *u_response_fifo?entries*] -to [get_clocks fabric_clk]
# no hold relation on FIFO words read in the other domain
set_false_path -hold -from [get_cells *u_response_fifo?entries*] -to [get_clocks fabric_clk]

# the BIST fail mask, held in the core while done is set and copied by the
# TAP a test clock after done has been synchronized
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_cells *u_tap?u_fail_copy*]
# no hold relation on the held fail mask
set_false_path -hold -from [get_clocks core_clk] -to [get_cells *u_tap?u_fail_copy*]

# the fabric reset into the core half of the host bridge, through its reset
# synchronizer. the pin already carries the AHB input budget of 1.8 ns, so
# the bound is one fabric period, which the 4-cycle minimum reset covers.
set_max_delay -ignore_clock_latency $fabric_period -from [get_ports fabric_rst_n] -to [get_clocks core_clk]
# no hold relation on a reset taken by a synchronizer
set_false_path -hold -from [get_ports fabric_rst_n] -to [get_clocks core_clk]

# asynchronous resets
# core_rst_n enters its reset synchronizer and also forces move_busy high
# and the link valids low at once, and test_trst_n clears the TAP
# asynchronously. both are bounded by one period of their clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# no hold relation on an asynchronous reset
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $test_period -from [get_ports test_trst_n]
# no hold relation on an asynchronous reset
set_false_path -hold -from [get_ports test_trst_n]

# scan enables in the flow
# the flow's own mode leaves scan_en and scan_mode free, so that the shift
# paths get hold repair. both are held in every functional mode and change
# only between patterns, so their setup is bounded by the 10 ns shift
# period, as in scan_shift, and not by the core period.
if {$sdc_mode eq "flow"} {
  set_max_delay 10000.0 -from [get_ports {scan_en scan_mode}]
}
