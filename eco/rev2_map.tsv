# Revision 2 on the signed-off 1.3 top: every pin that the metal-only ECO connects
# Each row moves one pin of a placed cell onto a net. A net named eco_rev2_* is
# new and is driven by a spare cell's output; every other net is the 1.3 top's.
instance	pin	net	was
# ERROR only for a wrong transfer size: the AO21 gives ~phase_valid | ~phase_size_error
_17364_	A2	_07530_	_07641_
# refusal condition of a CTRL write, and the start gated by it
spare_ahb_inv_0	A	_07641_	spare_ahb_tie_net_0
spare_ahb_inv_0	Y	eco_rev2_refuse_ctrl	-
spare_ahb_nor2_0	A	_03868_	spare_ahb_tie_net_1
spare_ahb_nor2_0	B	eco_rev2_refuse_ctrl	spare_ahb_tie_net_1
spare_ahb_nor2_0	Y	eco_rev2_start_select	-
_18272_	B	eco_rev2_start_select	_08545_
# refused START
spare_ahb_nand2_0	A	_08537_	spare_ahb_tie_net_0
spare_ahb_nand2_0	B	net629	spare_ahb_tie_net_0
spare_ahb_nand2_0	Y	eco_rev2_start_write_n	-
spare_ahb_nor2_1	A	eco_rev2_start_write_n	spare_ahb_tie_net_1
spare_ahb_nor2_1	B	_07641_	spare_ahb_tie_net_1
spare_ahb_nor2_1	Y	eco_rev2_refusal	-
# W1C of STATUS bit 5
spare_ahb_nand2_1	A	_08537_	spare_ahb_tie_net_0
spare_ahb_nand2_1	B	net635	spare_ahb_tie_net_0
spare_ahb_nand2_1	Y	eco_rev2_clear_write_n	-
spare_ahb_nor2_2	A	eco_rev2_clear_write_n	spare_ahb_tie_net_2
spare_ahb_nor2_2	B	_03869_	spare_ahb_tie_net_2
spare_ahb_nor2_2	Y	eco_rev2_clear	-
# REFUSED held until cleared, and reset synchronously by rst_fabric_n
spare_ahb_nor2_3	A	eco_rev2_refused_n	spare_ahb_tie_net_2
spare_ahb_nor2_3	B	eco_rev2_clear	spare_ahb_tie_net_2
spare_ahb_nor2_3	Y	eco_rev2_keep	-
spare_ahb_mux2_1	A1	net7208	spare_ahb_tie_net_3
spare_ahb_mux2_1	A2	eco_rev2_refusal	spare_ahb_tie_net_3
spare_ahb_mux2_1	B1	net7208	spare_ahb_tie_net_3
spare_ahb_mux2_1	B2	eco_rev2_keep	spare_ahb_tie_net_3
spare_ahb_mux2_1	Y	eco_rev2_refused_next	-
# scan multiplexer, chain 0 between underrun and busy
spare_ahb_mux2_0	A1	net1619	spare_ahb_tie_net_2
spare_ahb_mux2_0	A2	_06502_	spare_ahb_tie_net_2
spare_ahb_mux2_0	B1	net1617	spare_ahb_tie_net_2
spare_ahb_mux2_0	B2	eco_rev2_refused_next	spare_ahb_tie_net_2
spare_ahb_mux2_0	Y	eco_rev2_refused_d	-
# REFUSED
spare_ahb_dff_1	CLK	clknet_leaf_10__08521_	spare_ahb_tie_net_4
spare_ahb_dff_1	D	eco_rev2_refused_d	spare_ahb_tie_net_4
spare_ahb_dff_1	QN	eco_rev2_refused_n	-
u_ahb_regs.busy$_SDFFE_PP0P_	SI	eco_rev2_refused_n	_06502_
# STATUS bit 5 read
spare_ahb_inv_1	A	eco_rev2_refused_n	spare_ahb_tie_net_0
spare_ahb_inv_1	Y	eco_rev2_refused	-
spare_ahb_nand2_2	A	_07559_	spare_ahb_tie_net_1
spare_ahb_nand2_2	B	eco_rev2_refused	spare_ahb_tie_net_1
spare_ahb_nand2_2	Y	eco_rev2_status_refused_n	-
spare_ahb_inv_2	A	net1185	spare_ahb_tie_net_0
spare_ahb_inv_2	Y	eco_rev2_read_bit5_n	-
spare_ahb_nand2_3	A	eco_rev2_read_bit5_n	spare_ahb_tie_net_1
spare_ahb_nand2_3	B	eco_rev2_status_refused_n	spare_ahb_tie_net_1
spare_ahb_nand2_3	Y	eco_rev2_read_bit5	-
output1188	A	eco_rev2_read_bit5	net1185
# ID 0x43415502: the ID term moves from bit 0 to bit 1
_16725_	B2	_07549_	_07536_
_16739_	B1	_07537_	_07535_
_16739_	B2	_07537_	_07549_
_16726_	B1	_07536_	_07537_
_16726_	B2	_07535_	_07537_
# IDCODE 0x1CA00001: bit 28 is captured as 1
spare_tap_mux2_0	A1	_14284_	spare_tap_tie_net_2
spare_tap_mux2_0	A2	_14284_	spare_tap_tie_net_2
spare_tap_mux2_0	B1	_14267_	spare_tap_tie_net_2
spare_tap_mux2_0	B2	_14267_	spare_tap_tie_net_2
spare_tap_mux2_0	Y	eco_rev2_idcode_bit28	-
u_tap.dr_shift[28]$_DFFE_PP_	D	eco_rev2_idcode_bit28	_14284_
