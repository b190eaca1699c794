# Link ports

set outside [at_mean_arrival lclk]
set_input_delay {*}$outside -max 450 [get_ports {link*_req_valid link*_req_flit[*] link*_rsp_ready}]
set_input_delay {*}$outside -min 0 [get_ports {link*_req_valid link*_req_flit[*] link*_rsp_ready}]
set_output_delay {*}$outside -max 400 [get_ports {link*_req_ready link*_rsp_valid link*_rsp_flit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {link*_req_ready link*_rsp_valid link*_rsp_flit[*]}]
