run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth_first,synthesis,,,,,,20593,"78,686 cells; 11,345 plain and 46 asynchronous-reset flops; 9,357 um2 of standard cells"
place_enable_net,global placement,,,,,,,"stopped after more than ten minutes in the resizer, on a scan enable net of about 11,000 loads"
place_first,detailed placement,-0.464,-1.379,0.004,0.099,,21958,"three AXI readies behind the core reset miss; every other endpoint has at least +28 ps"
