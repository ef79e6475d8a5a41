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

# CLOCK
set period 1000
if {$mode eq "shift"} {
  set period 10000
}

create_clock -name clk -period $period [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# The register file has a typical view only, so its arcs are derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set dsp_clock [at_mean_arrival clk]

# FFT BINS
# 400 ps outside the block, and 50 ps for the port buffer and the wire across the top's strip.
set fft_inputs [get_ports {in_valid in_data*}]
set_input_delay {*}$dsp_clock -max 450 $fft_inputs
set_input_delay {*}$dsp_clock -min 0 $fft_inputs

# IFFT BINS
# 400 ps outside the block, and 50 ps from the north edge to the block's pins.
set ifft_outputs [get_ports {out_valid out_data*}]
set_output_delay {*}$dsp_clock -max 450 $ifft_outputs
set_output_delay {*}$dsp_clock -min 0 $ifft_outputs

# NEIGHBOUR BINS
# Partitions 0 and 7 meet the block's edge pins (500 ps outside) through a
# port buffer. The link registers between partitions need less.
set neighbour_inputs [get_ports {west_in* east_in*}]
set_input_delay {*}$dsp_clock -max 550 $neighbour_inputs
set_input_delay {*}$dsp_clock -min 0 $neighbour_inputs

set neighbour_outputs [get_ports {west_out* east_out*}]
set_output_delay {*}$dsp_clock -max 550 $neighbour_outputs
set_output_delay {*}$dsp_clock -min 0 $neighbour_outputs

# TAPS, CONFIGURATION AND RESET
# Top registers in the strip, up to 600 ps of broadcast to the farthest partition.
set broadcast_inputs [get_ports {tap_* cfg_* rst_n}]
set_input_delay {*}$dsp_clock -max 600 $broadcast_inputs
set_input_delay {*}$dsp_clock -min 0 $broadcast_inputs

# STATUS
# Top registers in the strip, up to 600 ps away.
set status_outputs [get_ports {stat_*}]
set_output_delay {*}$dsp_clock -max 600 $status_outputs
set_output_delay {*}$dsp_clock -min 0 $status_outputs

# TEST PORTS
# 40% of the period on either side.
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$dsp_clock -max [expr {0.4 * $period}] $test_inputs
set_input_delay {*}$dsp_clock -min 0 $test_inputs

set test_outputs [get_ports {scan_out*}]
set_output_delay {*}$dsp_clock -max [expr {0.4 * $period}] $test_outputs
set_output_delay {*}$dsp_clock -min 0 $test_outputs
