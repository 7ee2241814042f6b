current_design demod
create_clock -name core_clk -period 7.5000 [get_ports {core_clk}]
set_clock_uncertainty -setup 0.2200 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 3.4000 -clock [get_clocks {core_clk}] -max -reference_pin [get_pins {u_flow_control.state$_DFF_PN0_/CLK}] [get_ports {adc0_frame}]
set_output_delay 3.7500 -clock [get_clocks {core_clk}] -max [get_ports {phase_valid}]
set_case_analysis 0 [get_ports {scan_en}]
set_load -pin_load 0.0200 [get_ports {phase_valid}]
