# Slice constraints, functional mode

# clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# Hold scan_en low, because shift paths are timed in the scan mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/stq_slice_common.sdc

# Port budgets, derived from the top
# The period leaves 1078 ps after the setup uncertainty. A top register beside the
# slice's edge takes about 60 ps from clock to output at SS, and its port buffer and
# up to 30 um of wire about 40 ps more. With 100 ps for the skew between the top's
# registers and the slice's, the top needs about 200 ps of a 333 ps (30%) budget, and
# the slice keeps 745 ps for its port buffer and first register. Where the top side
# is logic (pop, arbitration and ready), the top gets 555 ps (50%) instead.
# Neighbouring ring nodes each keep 1800 ps of the 4000 ps ring period, which leaves
# 2200 ps on each ring port for the other node and 400 ps for the wire between them.
# The ring reset comes from a top register and gets 1200 ps (30%).

# west, doorbells
set_input_delay -max 333 {*}$core_outside [get_ports {db_valid db_data*}]
set_input_delay -min $input_hold {*}$core_outside [get_ports {db_valid db_data*}]
set_output_delay -max 555 {*}$core_outside [get_ports db_ready]
set_output_delay -min 0 {*}$core_outside [get_ports db_ready]

# west, descriptor posts
set_input_delay -max 333 {*}$core_outside [get_ports {post_valid post_index* post_data*}]
set_input_delay -min $input_hold {*}$core_outside [get_ports {post_valid post_index* post_data*}]
set_output_delay -max 555 {*}$core_outside [get_ports {post_ready post_done}]
set_output_delay -min 0 {*}$core_outside [get_ports {post_ready post_done}]

# west, completion records
set_input_delay -max 555 {*}$core_outside [get_ports crec_ready]
set_input_delay -min $input_hold {*}$core_outside [get_ports crec_ready]
set_output_delay -max 555 {*}$core_outside [get_ports {crec_valid crec_data*}]
set_output_delay -min 0 {*}$core_outside [get_ports {crec_valid crec_data*}]

# west, resets from one top register per slice and domain
set_input_delay -max 333 {*}$core_outside [get_ports core_rst_n]
set_input_delay -min $input_hold {*}$core_outside [get_ports core_rst_n]
set_input_delay -max 1200 {*}$ring_outside [get_ports ring_rst_n]
set_input_delay -min $input_hold {*}$ring_outside [get_ports ring_rst_n]

# west, register ring between neighbouring nodes
set_input_delay -max 2200 {*}$ring_outside [get_ports ring_in*]
set_input_delay -min $input_hold {*}$ring_outside [get_ports ring_in*]
set_output_delay -max 2200 {*}$ring_outside [get_ports ring_out*]
set_output_delay -min 0 {*}$ring_outside [get_ports ring_out*]

# west, scan ports (chain 8 is on the ring clock)
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -max 333 {*}$core_outside $core_scan_in
set_input_delay -min $input_hold {*}$core_outside $core_scan_in
set_output_delay -max 333 {*}$core_outside $core_scan_out
set_output_delay -min 0 {*}$core_outside $core_scan_out
set_input_delay -max 1200 {*}$ring_outside [get_ports {scan_in[8]}]
set_input_delay -min $input_hold {*}$ring_outside [get_ports {scan_in[8]}]
set_output_delay -max 1200 {*}$ring_outside [get_ports {scan_out[8]}]
set_output_delay -min 0 {*}$ring_outside [get_ports {scan_out[8]}]

# east, descriptor lane
set_input_delay -max 333 {*}$core_outside [get_ports desc_ready]
set_input_delay -min $input_hold {*}$core_outside [get_ports desc_ready]
set_output_delay -max 333 {*}$core_outside [get_ports {desc_valid desc_data*}]
set_output_delay -min 0 {*}$core_outside [get_ports {desc_valid desc_data*}]

# east, completion events
set_input_delay -max 333 {*}$core_outside [get_ports {cevt_valid cevt_status*}]
set_input_delay -min $input_hold {*}$core_outside [get_ports {cevt_valid cevt_status*}]
set_output_delay -max 555 {*}$core_outside [get_ports cevt_ready]
set_output_delay -min 0 {*}$core_outside [get_ports cevt_ready]
