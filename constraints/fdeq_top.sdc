# MODE
# Sign-off names the mode in SIGNOFF_MODE. Without it (the flow) scan_en and
# test_mode stay free, so that shift paths are timed and get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# CLOCKS
set dsp_period 1000
set fabric_period 2000
if {$mode eq "shift"} {
  set dsp_period 10000
  set fabric_period 10000
}

create_clock -name clk -period $dsp_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROL
if {$mode eq "func"} {
  # Functional mode, with scan shift off and test control inactive.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode, in which every scan flop takes its scan input and the clock gates pass the clock.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# PORT DRIVERS AND LOADS
# The timing views are written with TIMING_VIEW set and no driver, because
# write_timing_model would count the driver's delay into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# DSP CLOCK INTERFACES
set dsp_clock [at_mean_arrival clk]

set fft_inputs [get_ports {fft_valid fft_swap fft_data*}]
set_input_delay {*}$dsp_clock -max 400 $fft_inputs
set_input_delay {*}$dsp_clock -min 0 $fft_inputs

set tone_inputs [get_ports {tone_valid tone_data*}]
set_input_delay {*}$dsp_clock -max 550 $tone_inputs
set_input_delay {*}$dsp_clock -min 0 $tone_inputs

set ifft_outputs [get_ports {ifft_valid ifft_data*}]
set_output_delay {*}$dsp_clock -max 400 $ifft_outputs
set_output_delay {*}$dsp_clock -min 0 $ifft_outputs

set edge_inputs [get_ports {edge_w_in* edge_e_in*}]
set_input_delay {*}$dsp_clock -max 500 $edge_inputs
set_input_delay {*}$dsp_clock -min 0 $edge_inputs

set edge_outputs [get_ports {edge_w_out* edge_e_out*}]
set_output_delay {*}$dsp_clock -max 500 $edge_outputs
set_output_delay {*}$dsp_clock -min 0 $edge_outputs

# FABRIC CLOCK INTERFACE
set fabric_clock [at_mean_arrival hclk]

set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata*}]
set_input_delay {*}$fabric_clock -max 900 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric_clock -max 900 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

set_input_delay {*}$fabric_clock -max 900 [get_ports hresetn]
set_input_delay {*}$fabric_clock -min 0 [get_ports hresetn]

# TEST PORTS
# The last chain is clocked by hclk and all others by clk. The scan ports sit
# at the southwest corner, up to the block's width from the chain ends, so
# they get only a fifth of the period on either side. scan_en and test_mode
# take the same budget against clk, so that no endpoint is left open where
# they are free.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$dsp_clock -max [expr {0.2 * $dsp_period}] $test_inputs
set_input_delay {*}$dsp_clock -min 0 $test_inputs

# Both sign-off modes hold scan_en and test_mode by case analysis, so their
# own paths never switch at speed. The flow leaves them free to time the
# shift paths between registers, and drops their own paths, which would
# otherwise get hold padding on the scan enable tree and be timed across
# the clock domains.
if {$mode eq "flow"} {
  set_false_path -from $test_inputs
}

set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
set dsp_scan_in {}
set dsp_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend dsp_scan_in [get_ports "scan_in\[$chain\]"]
  lappend dsp_scan_out [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_in [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_out [get_ports "scan_out\[$fabric_chain\]"]

set_input_delay {*}$dsp_clock -max [expr {0.2 * $dsp_period}] $dsp_scan_in
set_input_delay {*}$dsp_clock -min 0 $dsp_scan_in
set_output_delay {*}$dsp_clock -max [expr {0.2 * $dsp_period}] $dsp_scan_out
set_output_delay {*}$dsp_clock -min 0 $dsp_scan_out

set_input_delay {*}$fabric_clock -max [expr {0.2 * $fabric_period}] $fabric_scan_in
set_input_delay {*}$fabric_clock -min 0 $fabric_scan_in
set_output_delay {*}$fabric_clock -max [expr {0.2 * $fabric_period}] $fabric_scan_out
set_output_delay {*}$fabric_clock -min 0 $fabric_scan_out

# RESETS
# rst_n is asynchronous and only clears the reset synchronisers of clk and
# hclk. Its assertion is bounded to one DSP period, so that both domains
# enter reset within a cycle of each other. The removal check is dropped
# because the synchronisers retime the release.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn also clears the fabric reset synchroniser in the clk domain, which
# is an asynchronous crossing. The bound is the 900 ps port budget plus one
# DSP period of wire, and removal is dropped because the synchroniser retimes
# the release.
set dsp_clear_pins [all_registers -clock clk -async_pins]
set_max_delay 1900 -ignore_clock_latency -from [get_ports hresetn] -to $dsp_clear_pins
set_false_path -hold -from [get_ports hresetn] -to $dsp_clear_pins

# CLOCK CROSSINGS
# The write channel and the status snapshot cross between clk and hclk by
# toggle handshakes with held data, sampled no earlier than two destination
# cycles after the toggle. One DSP period bounds every bit's skew against the
# toggle. Hold has no meaning between asynchronous clocks and is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The acknowledge and the status snapshot towards hclk are bounded the same
# way, for the same reason.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
