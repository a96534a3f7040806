# times in ps, capacitance in fF
source /opt/signoff/sdc.tcl

set sdc_mode flow
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {flow func mbist scan_shift}} {
  error "dds_slice.sdc: unknown mode $sdc_mode"
}
set abstract_view [expr {[info exists ::env(SDC_ABSTRACT)] && $::env(SDC_ABSTRACT)}]

# core clock
set core_period 888.89
if {$sdc_mode eq "scan_shift"} {
  set core_period 10000.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
# 3 percent of the period, rounded up to 0.1 ps as the limits state it
set_clock_uncertainty -setup [expr {ceil(0.03 * $core_period * 10.0) / 10.0}] [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# on-chip variation
# the abstract sets its derates itself, since write_timing_model drops them.
if {!$abstract_view} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  # the SRAM views are typical only, so their arcs carry 10 percent
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
}

# mode holds
switch $sdc_mode {
  func {
    # functional use keeps scan and the BIST engine off
    set_case_analysis 0 [get_ports {scan_mode scan_en bist_sel}]
  }
  mbist {
    # memory BIST owns the SRAM ports at speed, with scan off
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
    set_case_analysis 1 [get_ports bist_sel]
  }
  scan_shift {
    # shift runs with scan_mode and scan_en held high
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
  }
}

# drivers and loads
if {!$abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# port budgets count from the mean clock arrival at the registers. the top
# drives every input from the last register of its distribution bus, placed
# in the channel beside the slice pins, so the top needs only a clock to
# output and a short wire (40 percent) and the slice keeps 60 percent for
# the path to its first register. every output leaves a register here, and
# the top's two-cycle sample path spends its first cycle on the clamp and
# the wire to the channel register, so outputs are split evenly.
set outside [at_mean_arrival core_clk]
set input_share 0.40
set output_share 0.50

# host requests and responses
set cfg_inputs [get_ports {cfg_req_valid cfg_req_write cfg_req_addr[*] cfg_req_wdata[*] cfg_req_all_lanes}]
set cfg_outputs [get_ports {cfg_rsp_valid cfg_rsp_error cfg_rsp_rdata[*]}]
set_input_delay {*}$outside -max [expr {$input_share * $core_period}] $cfg_inputs
set_input_delay {*}$outside -min 0.0 $cfg_inputs
set_output_delay {*}$outside -max [expr {$output_share * $core_period}] $cfg_outputs
set_output_delay {*}$outside -min 0.0 $cfg_outputs

# reset, frame and move strobes
set strobe_inputs [get_ports {core_rst_n frame_start move_cmd}]
set_input_delay {*}$outside -max [expr {$input_share * $core_period}] $strobe_inputs
set_input_delay {*}$outside -min 0.0 $strobe_inputs

# samples
set sample_outputs [get_ports {sample_valid sample_data[*]}]
set_output_delay {*}$outside -max [expr {$output_share * $core_period}] $sample_outputs
set_output_delay {*}$outside -min 0.0 $sample_outputs

# memory BIST
set bist_inputs [get_ports {bist_sel bist_start}]
set bist_outputs [get_ports {bist_done bist_fail}]
set_input_delay {*}$outside -max [expr {$input_share * $core_period}] $bist_inputs
set_input_delay {*}$outside -min 0.0 $bist_inputs
set_output_delay {*}$outside -max [expr {$output_share * $core_period}] $bist_outputs
set_output_delay {*}$outside -min 0.0 $bist_outputs

# scan
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {$input_share * $core_period}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max [expr {$output_share * $core_period}] $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
