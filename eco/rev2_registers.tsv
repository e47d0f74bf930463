# Revision 2 on the signed-off 1.3 top: registers that a spare flop holds
# Each row names a chain flop of the ECO'd layout and the register of the
# patched RTL's synthesis that it implements, for the capture check.
module	instance	reference
cau_top	spare_ahb_dff_1	u_ahb_regs.refused$_SDFF_PP0_
