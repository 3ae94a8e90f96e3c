# Registers whose next state the image totals change; the registers that the patch adds are found
# by name. A register missing here keeps its 1.0 logic, which the equivalence checks then refuse.

# Read data: LAST_TOTALS at index 0xd puts the totals on bits 8:0 and 24:16; the other bits still read 0
u_regs.rsp_rdata[[][0-8]]$*
u_regs.rsp_rdata[[]1[6-9]]$*
u_regs.rsp_rdata[[]2[0-4]]$*

# Address decode: a read of 0x34 is now mapped, so the transfer's state, response and request change
u_ahb_slave.state[[]*
u_ahb_slave.ahb_hresp$*
u_ahb_slave.req_toggle$*

# Read data: a transfer that a core reset ends with ERROR no longer loads it, as the specification's
# idle rule for ahb_hrdata requires (1.0 loaded it when the acknowledge came in the same cycle)
u_ahb_slave.ahb_hrdata[[]*
