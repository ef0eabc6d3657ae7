# Top constraints, scan shift mode

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Hold scan_en high, because every chain shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

source constraints/stq_top_common.sdc

# core clock ports
set core_inputs [get_ports [concat {s_axi_awvalid s_axi_awid* s_axi_awaddr* s_axi_awlen* s_axi_awsize* s_axi_awburst*
  s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_wlast s_axi_bready m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp*
  desc*_ready cevt_valid cevt_data* scan_en} $core_scan_in]]
set core_outputs [get_ports [concat {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bid* s_axi_bresp*
  m_axi_awvalid m_axi_awaddr* m_axi_wvalid m_axi_wdata* m_axi_bready desc*_valid desc*_data* cevt_ready} $core_scan_out]]
set_input_delay -max 2000 {*}$core_outside $core_inputs
set_input_delay -min 0 {*}$core_outside $core_inputs
set_output_delay -max 2000 {*}$core_outside $core_outputs
set_output_delay -min 0 {*}$core_outside $core_outputs

# ring clock ports
set_input_delay -max 2000 {*}$ring_outside [get_ports [concat ring_in* $ring_scan_in]]
set_input_delay -min 0 {*}$ring_outside [get_ports [concat ring_in* $ring_scan_in]]
set_output_delay -max 2000 {*}$ring_outside [get_ports [concat ring_out* $ring_scan_out]]
set_output_delay -min 0 {*}$ring_outside [get_ports [concat ring_out* $ring_scan_out]]
