# ----------------------------------------------------------------------------
# cluster_timer_ports.sdc : boundary drive, load, budgets and derates
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set hit_inputs   [get_ports {hit?_valid hit?_data[*]}]
set hit_outputs  [get_ports {hit?_ready}]
set clu_inputs   [get_ports {clu_ready}]
set clu_outputs  [get_ports {clu_valid clu_data[*]}]
set ahb_inputs   [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs  [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set test_inputs  [get_ports {wsi selectwir capturewr shiftwr updatewr scan_in[*] scan_en}]
set test_outputs [get_ports {wso scan_out[*]}]

# ----------------------------------------------------------------------------
# Test ports on wrck
# ----------------------------------------------------------------------------

set outside [at_mean_arrival wrck]
set_input_delay  {*}$outside -max 20.0 $test_inputs
set_input_delay  {*}$outside -min 0.0  $test_inputs
set_output_delay {*}$outside -max 20.0 $test_outputs
set_output_delay {*}$outside -min 0.0  $test_outputs
