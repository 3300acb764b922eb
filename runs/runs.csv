run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
002,2080b01,3_4_detail,-21.2,-34.3,,,,9121.7,before: read word to read data crossing; 412 registers cloned; 27 array and solver registers over 32 sinks
002,1e5d32a,3_4_detail,56.4,0.0,,,,,flat read table; clone stage unchanged; 398 registers cloned; 19 array and solver registers over 32 sinks
002,bbf8c74,3_1_place,-25.3,,,,,,global placement before cloning; clk worst u_solver.u_datapath_y.fail_flag
002,bbf8c74,3_2_clone,64.4,0.0,,,,,407 registers cloned (28 for timing); 0 array and solver registers over 32 sinks
002,bbf8c74,3_4_detail,58.4,0.0,,,,9230.2,axi_clk +386.0 ps; largest sink count 32; reset arcs to AXI handshake outputs -164.3 ps (TNS -735.0) against a 1 ps budget
