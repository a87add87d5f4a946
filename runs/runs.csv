run,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2),note
first_placement,place,-0.258,-0.258,-0.009,0,not routed,23632,clk_core WNS +0.068; the only miss is hresetn to ahb_hreadyout under the reset set_max_delay; hold with ideal clocks; cells 15486 um2 at 57.5% of 26917 um2 free
