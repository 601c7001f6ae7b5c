source flow/stlb/sdc/func.sdc

# A port that the block does not have.
set_input_delay -clock clk -max 500 [get_ports l1_req_address*]
