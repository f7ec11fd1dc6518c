# ---------------------------------------------------------------------------
# islander_eis_l4.tcl : capability ECO settings of the four-lane block
# ---------------------------------------------------------------------------

# Registers whose next state the patch changes (ID bits 1:0 and CAPABILITY 4)
set eco_registers {u_core.u_config_registers.ack_rdata[0] u_core.u_config_registers.ack_rdata[1] u_core.u_config_registers.ack_rdata[2]}
set eco_prefix    u_core.u_config_registers.eco_capability_
