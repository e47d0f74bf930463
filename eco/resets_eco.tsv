# The reset repairs of revision 2 (eco/resets.patch) as a functional ECO on
# the routed 1.6 top after its hold ECO (build/cau_top_16/eco_hold).
# Rows of kind "cell" add a cell at a place given in um or at the place of a
# named instance; rows of kind "pin" move one pin onto a net, where "was" is
# the net that the pin must be on before (- for a new cell's pin); rows of
# kind "layers" hold a new net to layers within its class's. A net named
# eco_* is new. Every other net and instance is the 1.6 top's.
# The changed endpoints are those that flow/cau_top/eco_cones.py finds
# between the synthesis of revision 2 before and after the repairs.
kind	instance	master_or_pin	place_or_net	was
# 1. The fabric side takes rst_core_n at its next clk_fabric edge: both the
# crossing reset's register and aff_ready AND their next value with the pin.
# rst_core_n's input buffer buf5401 at the west pin drives the new branch,
# which runs east along the band to the logic between the second and third
# SRAMs, north through the channel between u_part0 and u_part1, and into the
# north strip. A BUFx6f (the reset class's floor) drives each leg, none
# over 120 um; the band has rows only beside and between the SRAMs, and the
# channel has none. The leg through the channel is held to M6 and M7: on
# M5, which the router took first, its narrow wire's resistance left it at
# 27.7% of VDD in the glitch estimate, against the bar of 25%.
cell	eco_rst_core_buf_0	BUFx6f_ASAP7_75t_R	60.0 124.5	-
cell	eco_rst_core_buf_1	BUFx6f_ASAP7_75t_R	152.0 140.0	-
cell	eco_rst_core_buf_2	BUFx6f_ASAP7_75t_R	168.0 242.0	-
cell	eco_rst_fabric_and	AND2x2_ASAP7_75t_R	fabric_cross_rst_n$_SDFF_PP0_	-
cell	eco_rst_ready_and	AND2x2_ASAP7_75t_R	u_aff_fifo.aff_ready$_SDFF_PP0_	-
pin	eco_rst_core_buf_0	A	net5398	-
pin	eco_rst_core_buf_0	Y	eco_rst_core_1	-
pin	eco_rst_core_buf_1	A	eco_rst_core_1	-
pin	eco_rst_core_buf_1	Y	eco_rst_core_2	-
pin	eco_rst_core_buf_2	A	eco_rst_core_2	-
layers	eco_rst_core_2	M6-M7	-	-
pin	eco_rst_core_buf_2	Y	eco_rst_core_3	-
pin	eco_rst_fabric_and	A	_16307_	-
pin	eco_rst_fabric_and	B	eco_rst_core_3	-
pin	eco_rst_fabric_and	Y	eco_fabric_cross_d	-
pin	fabric_cross_rst_n$_SDFF_PP0_	D	eco_fabric_cross_d	_16307_
pin	eco_rst_ready_and	A	_16332_	-
pin	eco_rst_ready_and	B	eco_rst_core_3	-
pin	eco_rst_ready_and	Y	eco_aff_ready_d	-
pin	u_aff_fifo.aff_ready$_SDFF_PP0_	D	eco_aff_ready_d	_16332_
# 2. The TAP's Test-Logic-Reset register, beside the state register on the
# same tck leaf: D is the OR of the state's next value (Test-Logic-Reset is
# 0000), reset by trst_n's copy that resets the state, set pin tied high.
# It stores tap_rst_n; its QN is inverted to drive u_trst_sync in place of
# trst_n's copy.
cell	u_tap.tap_rst_n$_DFF_PN0_	DFFASRHQNx1_ASAP7_75t_L	u_tap.state[1]$_DFF_PN0_	-
cell	eco_tap_rst_or	OR4x1_ASAP7_75t_R	u_tap.state[3]$_DFF_PN0_	-
cell	eco_tap_rst_inv	INVx5_ASAP7_75t_R	u_tap.state[2]$_DFF_PN0_	-
pin	eco_tap_rst_or	A	_14802_	-
pin	eco_tap_rst_or	B	_14808_	-
pin	eco_tap_rst_or	C	_14816_	-
pin	eco_tap_rst_or	D	_14817_	-
pin	eco_tap_rst_or	Y	eco_tap_rst_d	-
pin	u_tap.tap_rst_n$_DFF_PN0_	CLK	clknet_leaf_1_net5410	-
pin	u_tap.tap_rst_n$_DFF_PN0_	D	eco_tap_rst_d	-
pin	u_tap.tap_rst_n$_DFF_PN0_	RESETN	net1978	-
pin	u_tap.tap_rst_n$_DFF_PN0_	SETN	net29	-
pin	u_tap.tap_rst_n$_DFF_PN0_	QN	eco_tap_rst_qn	-
pin	eco_tap_rst_inv	A	eco_tap_rst_qn	-
pin	eco_tap_rst_inv	Y	eco_tap_rst_n	-
pin	u_mbist.u_trst_sync.sync_stage1$_DFF_P_	D	eco_tap_rst_n	net4575
# 3. MBIST_CTRL and its toggle cleared in Test-Logic-Reset: the state's QN
# outputs are all 1 there, so an AND4 beside the state register gives the
# state's decode, inverted once to drive the nine AND2s at the registers' D.
cell	eco_tlr_and	AND4x1_ASAP7_75t_R	u_tap.state[0]$_DFF_PN0_	-
cell	eco_tlr_inv	INVx3_ASAP7_75t_R	u_tap.state[0]$_DFF_PN0_	-
pin	eco_tlr_and	A	_05817_	-
pin	eco_tlr_and	B	_05818_	-
pin	eco_tlr_and	C	_05819_	-
pin	eco_tlr_and	D	_05820_	-
pin	eco_tlr_and	Y	eco_tlr	-
pin	eco_tlr_inv	A	eco_tlr	-
pin	eco_tlr_inv	Y	eco_not_tlr	-
cell	eco_tlr_clear_0	AND2x2_ASAP7_75t_R	u_tap.mbist_ctrl[0]$_DFFE_NN0P_	-
cell	eco_tlr_clear_1	AND2x2_ASAP7_75t_R	u_tap.mbist_ctrl[1]$_DFFE_NN0P_	-
cell	eco_tlr_clear_2	AND2x2_ASAP7_75t_R	u_tap.mbist_ctrl[2]$_DFFE_NN0P_	-
cell	eco_tlr_clear_3	AND2x2_ASAP7_75t_R	u_tap.mbist_ctrl[3]$_DFFE_NN0P_	-
cell	eco_tlr_clear_4	AND2x2_ASAP7_75t_R	u_tap.mbist_ctrl[4]$_DFFE_NN0P_	-
cell	eco_tlr_clear_5	AND2x2_ASAP7_75t_R	u_tap.mbist_ctrl[5]$_DFFE_NN0P_	-
cell	eco_tlr_clear_6	AND2x2_ASAP7_75t_R	u_tap.mbist_ctrl[6]$_DFFE_NN0P_	-
cell	eco_tlr_clear_7	AND2x2_ASAP7_75t_R	u_tap.mbist_ctrl[7]$_DFFE_NN0P_	-
cell	eco_tlr_clear_8	AND2x2_ASAP7_75t_R	u_tap.mbist_ctrl_toggle$_DFFE_NN0P_	-
pin	eco_tlr_clear_0	A	_14333_	-
pin	eco_tlr_clear_1	A	_14337_	-
pin	eco_tlr_clear_2	A	_14340_	-
pin	eco_tlr_clear_3	A	_14343_	-
pin	eco_tlr_clear_4	A	_14346_	-
pin	eco_tlr_clear_5	A	_14349_	-
pin	eco_tlr_clear_6	A	_14352_	-
pin	eco_tlr_clear_7	A	_14355_	-
pin	eco_tlr_clear_8	A	_16717_	-
pin	eco_tlr_clear_0	B	eco_not_tlr	-
pin	eco_tlr_clear_1	B	eco_not_tlr	-
pin	eco_tlr_clear_2	B	eco_not_tlr	-
pin	eco_tlr_clear_3	B	eco_not_tlr	-
pin	eco_tlr_clear_4	B	eco_not_tlr	-
pin	eco_tlr_clear_5	B	eco_not_tlr	-
pin	eco_tlr_clear_6	B	eco_not_tlr	-
pin	eco_tlr_clear_7	B	eco_not_tlr	-
pin	eco_tlr_clear_8	B	eco_not_tlr	-
pin	eco_tlr_clear_0	Y	eco_mbist_ctrl_d_0	-
pin	eco_tlr_clear_1	Y	eco_mbist_ctrl_d_1	-
pin	eco_tlr_clear_2	Y	eco_mbist_ctrl_d_2	-
pin	eco_tlr_clear_3	Y	eco_mbist_ctrl_d_3	-
pin	eco_tlr_clear_4	Y	eco_mbist_ctrl_d_4	-
pin	eco_tlr_clear_5	Y	eco_mbist_ctrl_d_5	-
pin	eco_tlr_clear_6	Y	eco_mbist_ctrl_d_6	-
pin	eco_tlr_clear_7	Y	eco_mbist_ctrl_d_7	-
pin	eco_tlr_clear_8	Y	eco_mbist_toggle_d	-
pin	u_tap.mbist_ctrl[0]$_DFFE_NN0P_	D	eco_mbist_ctrl_d_0	_14333_
pin	u_tap.mbist_ctrl[1]$_DFFE_NN0P_	D	eco_mbist_ctrl_d_1	_14337_
pin	u_tap.mbist_ctrl[2]$_DFFE_NN0P_	D	eco_mbist_ctrl_d_2	_14340_
pin	u_tap.mbist_ctrl[3]$_DFFE_NN0P_	D	eco_mbist_ctrl_d_3	_14343_
pin	u_tap.mbist_ctrl[4]$_DFFE_NN0P_	D	eco_mbist_ctrl_d_4	_14346_
pin	u_tap.mbist_ctrl[5]$_DFFE_NN0P_	D	eco_mbist_ctrl_d_5	_14349_
pin	u_tap.mbist_ctrl[6]$_DFFE_NN0P_	D	eco_mbist_ctrl_d_6	_14352_
pin	u_tap.mbist_ctrl[7]$_DFFE_NN0P_	D	eco_mbist_ctrl_d_7	_14355_
pin	u_tap.mbist_ctrl_toggle$_DFFE_NN0P_	D	eco_mbist_toggle_d	_16717_
