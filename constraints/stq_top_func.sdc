# Top constraints, functional mode

# clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# Hold scan_en low, because shift paths are timed in the scan mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/stq_top_common.sdc

# west, host AXI4 write slave
set host_inputs [get_ports {s_axi_awvalid s_axi_awid* s_axi_awaddr* s_axi_awlen* s_axi_awsize* s_axi_awburst*
  s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_wlast s_axi_bready}]
set host_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bid* s_axi_bresp*}]
set_input_delay -max 445 {*}$core_outside $host_inputs
set_input_delay -min $input_hold {*}$core_outside $host_inputs
set_output_delay -max 445 {*}$core_outside $host_outputs
set_output_delay -min 0 {*}$core_outside $host_outputs

# west, flag AXI4 write master
set flag_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp*}]
set flag_outputs [get_ports {m_axi_awvalid m_axi_awaddr* m_axi_wvalid m_axi_wdata* m_axi_bready}]
set_input_delay -max 445 {*}$core_outside $flag_inputs
set_input_delay -min $input_hold {*}$core_outside $flag_inputs
set_output_delay -max 445 {*}$core_outside $flag_outputs
set_output_delay -min 0 {*}$core_outside $flag_outputs

# west, register ring
set_input_delay -max 1600 {*}$ring_outside [get_ports ring_in*]
set_input_delay -min $input_hold {*}$ring_outside [get_ports ring_in*]
set_output_delay -max 1600 {*}$ring_outside [get_ports ring_out*]
set_output_delay -min 0 {*}$ring_outside [get_ports ring_out*]

# west, scan ports, which nothing samples outside shift: the west interface's budget
set_input_delay -max 445 {*}$core_outside [get_ports $core_scan_in]
set_input_delay -min $input_hold {*}$core_outside [get_ports $core_scan_in]
set_output_delay -max 445 {*}$core_outside [get_ports $core_scan_out]
set_output_delay -min 0 {*}$core_outside [get_ports $core_scan_out]
set_input_delay -max 445 {*}$ring_outside [get_ports $ring_scan_in]
set_input_delay -min $input_hold {*}$ring_outside [get_ports $ring_scan_in]
set_output_delay -max 445 {*}$ring_outside [get_ports $ring_scan_out]
set_output_delay -min 0 {*}$ring_outside [get_ports $ring_scan_out]

# east, descriptor lanes
set_input_delay -max 555 {*}$core_outside [get_ports desc*_ready]
set_input_delay -min $input_hold {*}$core_outside [get_ports desc*_ready]
set_output_delay -max 555 {*}$core_outside [get_ports {desc*_valid desc*_data*}]
set_output_delay -min 0 {*}$core_outside [get_ports {desc*_valid desc*_data*}]

# east, completion events
set_input_delay -max 500 {*}$core_outside [get_ports {cevt_valid cevt_data*}]
set_input_delay -min $input_hold {*}$core_outside [get_ports {cevt_valid cevt_data*}]
set_output_delay -max 500 {*}$core_outside [get_ports cevt_ready]
set_output_delay -min 0 {*}$core_outside [get_ports cevt_ready]
