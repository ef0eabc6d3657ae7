# Slice constraints, scan shift mode

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Hold scan_en high, because every chain shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

source constraints/stq_slice_common.sdc

# Every port gets the top's 2.0 ns scan budget and 0.5 ns for the top's wires to the slice.

# core clock ports (scan chains 0 to 7)
set core_inputs [get_ports {db_valid db_data* post_valid post_index* post_data* crec_ready core_rst_n desc_ready cevt_valid cevt_status*
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {db_ready post_ready post_done crec_valid crec_data* desc_valid desc_data* cevt_ready
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -max 2500 {*}$core_outside $core_inputs
set_input_delay -min 0 {*}$core_outside $core_inputs
set_output_delay -max 2500 {*}$core_outside $core_outputs
set_output_delay -min 0 {*}$core_outside $core_outputs

# ring clock ports (scan chain 8)
set_input_delay -max 2500 {*}$ring_outside [get_ports {ring_in* ring_rst_n scan_in[8]}]
set_input_delay -min 0 {*}$ring_outside [get_ports {ring_in* ring_rst_n scan_in[8]}]
set_output_delay -max 2500 {*}$ring_outside [get_ports {ring_out* scan_out[8]}]
set_output_delay -min 0 {*}$ring_outside [get_ports {ring_out* scan_out[8]}]
