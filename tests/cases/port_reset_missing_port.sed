0,/"s_axi_rresp": {/s//"s_axi_rresp_renamed": {/
