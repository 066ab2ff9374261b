# Registers whose next-state logic ECO 1 changes, by RTL name; registers that 1.0 lacks are added
# by the cone script itself.
u_cdc.error_count*
u_ahb_regs.error_count*
u_ahb_regs.ahb_hrdata*
