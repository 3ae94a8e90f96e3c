# Registers whose next state the revision and the search status change. A register missing here
# keeps its 1.1 logic, which the equivalence checks then refuse.

# Read data: ID bits 0, 1 and 4 take the revision 0x12, and STATUS bit 2 takes valley_busy
u_regs.rsp_rdata[[][0124]]$*
