run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth_first,synthesis,,,,,,20593,"78,686 cells; 11,345 plain and 46 asynchronous-reset flops; 9,357 um2 of standard cells"
place_enable_net,global placement,,,,,,,"stopped after more than ten minutes in repair_design with one scan enable net of 11,378 loads"
place_first,detailed placement,-0.464,-1.379,0.004,0.099,,21958,"three AXI readies gated by the core reset miss by construction; all else at least +28 ps"
place_grown,detailed placement,-0.494,-4.196,0.002,,,21919,"grown RTL; walker outputs and the L1 valid path -37 to -60 ps besides the AXI readies"
place_repair,detailed placement,-0.011,-0.012,-0.012,0.099,,23993,"repair_timing added and the AXI reset retimed in the RTL; worst path 27 cells deep in u_relocate"
candidates,synthesis,,,,,,,"CANDIDATES 8: 72,016 cells, 16: 78,533 cells (plain script); default set to 8"
place_candidates8,detailed placement,0.000,0.000,-0.001,,,22939,"CANDIDATES 8: 88,698 synthesized cells, 94,474 placed instances, SLVT 3.2%"
