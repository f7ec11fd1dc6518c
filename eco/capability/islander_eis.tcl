# ---------------------------------------------------------------------------
# islander_eis.tcl : capability ECO settings of the base block
# ---------------------------------------------------------------------------

# Registers whose next state the patch changes (ID bits 1:0 and CAPABILITY 3)
set eco_registers {u_config_registers.ack_rdata[0] u_config_registers.ack_rdata[1]}
set eco_prefix    u_config_registers.eco_capability_
