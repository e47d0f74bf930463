# Fixes of the signal-integrity ECO, by cause (runs/si-eco-plan.rst)
fix	target	cell	count	reason
size	rebuffer4146	INVx3_ASAP7_75t_R	-	setup under the coupling estimate: driver on a failing path, from INVx1_ASAP7_75t_R
size	rebuffer2907	INVx3_ASAP7_75t_R	-	setup under the coupling estimate: driver on a failing path, from INVx1_ASAP7_75t_R
size	rebuffer2879	INVx2_ASAP7_75t_R	-	setup under the coupling estimate: driver on a failing path, from INVx1_ASAP7_75t_R
size	rebuffer3878	BUFx6f_ASAP7_75t_R	-	setup under the coupling estimate: driver on a failing path, from BUFx5_ASAP7_75t_R
size	rebuffer3331	INVx4_ASAP7_75t_R	-	setup under the coupling estimate: driver on a failing path, from INVx3_ASAP7_75t_R
size	rebuffer6224	INVx8_ASAP7_75t_R	-	setup under the coupling estimate: driver on a failing path, from INVx3_ASAP7_75t_R
size	load_slew5479	BUFx12f_ASAP7_75t_R	-	setup under the coupling estimate: driver on a failing path, from BUFx6f_ASAP7_75t_R
size	_17394_	INVx3_ASAP7_75t_R	-	setup under the coupling estimate: driver on a failing path, from INVx1_ASAP7_75t_R
rule	net6221	SI_2S	-	victim on a failing setup path under the coupling estimate
rule	net2238	SI_2S	-	victim on a failing setup path under the coupling estimate
rule	net4189	SI_2S	-	victim on a failing setup path under the coupling estimate
rule	_07805_	SI_2S	-	victim on a failing setup path under the coupling estimate
rule	net2616	SI_2S	-	victim on a failing setup path under the coupling estimate
rule	net2904	SI_2S	-	victim on a failing setup path under the coupling estimate
rule	_08519_	SI_2S	-	victim on a failing setup path under the coupling estimate
rule	net6043	SI_2S	-	victim on a failing setup path under the coupling estimate
rule	net2889	SI_2S	-	victim on a failing setup path under the coupling estimate
rule	_07666_	SI_2S	-	victim on a failing setup path under the coupling estimate
rule	net6304	SI_2S	-	victim on a failing setup path under the coupling estimate
rule	net2630	SI_2S	-	victim on a failing setup path under the coupling estimate
rule	net3329	SI_2S	-	victim on a failing setup path under the coupling estimate
rule	net2628	SI_2S	-	victim on a failing setup path under the coupling estimate
rule	net2876	SI_2S	-	victim on a failing setup path under the coupling estimate
rule	net4143	SI_2S	-	victim on a failing setup path under the coupling estimate
rule	net6305	SI_2S	-	victim on a failing setup path under the coupling estimate
rule	_07791_	SI_2S	-	victim on a failing setup path under the coupling estimate
rule	net6044	SI_2S	-	victim on a failing setup path under the coupling estimate
rule	_00158_	SI_2S	-	victim on a failing setup path under the coupling estimate
rule	net6306	SI_2S	-	victim on a failing setup path under the coupling estimate
rule	net5455	SI_2S	-	trst_n copy beside switching neighbours, glitch
size	load_slew5458	BUFx12f_ASAP7_75t_R	-	holding driver of the trst_n copy, 100 um on M5 beside switching neighbours, glitch
size	rebuffer3879	BUFx12f_ASAP7_75t_R	-	holding driver of glitch victim net3876, from BUFx5_ASAP7_75t_R
size	load_slew8685	BUFx4f_ASAP7_75t_R	-	holding driver of glitch victim net8649, from BUFx2_ASAP7_75t_R
rule	net8649	SI_2S	-	glitch victim, holding driver BUFx2_ASAP7_75t_R
rule	tms	SI_2S	-	glitch victim, holding driver PORT
size	rebuffer3916	BUFx4f_ASAP7_75t_R	-	holding driver of glitch victim net3913, from BUFx2_ASAP7_75t_R
rule	net3913	SI_2S	-	glitch victim, holding driver BUFx2_ASAP7_75t_R
size	rebuffer1466	INVx4_ASAP7_75t_R	-	holding driver of glitch victim net1463, from INVx2_ASAP7_75t_R
rule	net1463	SI_2S	-	glitch victim, holding driver INVx2_ASAP7_75t_R
size	rebuffer1467	INVx8_ASAP7_75t_R	-	holding driver of glitch victim net1464, from INVx4_ASAP7_75t_R
rule	net1464	SI_2S	-	glitch victim, holding driver INVx4_ASAP7_75t_R
rule	_07837_	SI_2S	-	glitch victim, holding driver AO22x2_ASAP7_75t_R
size	rebuffer3910	INVx8_ASAP7_75t_R	-	holding driver of glitch victim net3907, from INVx4_ASAP7_75t_R
rule	net3907	SI_2S	-	glitch victim, holding driver INVx4_ASAP7_75t_R
size	load_slew8688	BUFx4f_ASAP7_75t_R	-	holding driver of glitch victim net8652, from BUFx2_ASAP7_75t_R
rule	net8652	SI_2S	-	glitch victim, holding driver BUFx2_ASAP7_75t_R
size	rebuffer1251	INVx8_ASAP7_75t_R	-	holding driver of glitch victim net1248, from INVx4_ASAP7_75t_R
rule	net1248	SI_2S	-	glitch victim, holding driver INVx4_ASAP7_75t_R
size	rebuffer1922	BUFx6f_ASAP7_75t_R	-	holding driver of glitch victim net1919, from BUFx3_ASAP7_75t_R
rule	net1919	SI_2S	-	glitch victim, holding driver BUFx3_ASAP7_75t_R
size	rebuffer1249	INVx8_ASAP7_75t_R	-	holding driver of glitch victim net1246, from INVx4_ASAP7_75t_R
rule	net1246	SI_2S	-	glitch victim, holding driver INVx4_ASAP7_75t_R
size	rebuffer1233	INVx8_ASAP7_75t_R	-	holding driver of glitch victim net1230, from INVx4_ASAP7_75t_R
rule	net1230	SI_2S	-	glitch victim, holding driver INVx4_ASAP7_75t_R
size	rebuffer2005	INVx4_ASAP7_75t_R	-	holding driver of glitch victim net2002, from INVx2_ASAP7_75t_R
rule	net2002	SI_2S	-	glitch victim, holding driver INVx2_ASAP7_75t_R
size	rebuffer1209	INVx4_ASAP7_75t_R	-	holding driver of glitch victim net1206, from INVx2_ASAP7_75t_R
rule	net1206	SI_2S	-	glitch victim, holding driver INVx2_ASAP7_75t_R
size	rebuffer3783	INVx3_ASAP7_75t_R	-	holding driver of glitch victim net3780, from INVx1_ASAP7_75t_R
rule	net3780	SI_2S	-	glitch victim, holding driver INVx1_ASAP7_75t_R
size	load_slew5573	BUFx6f_ASAP7_75t_R	-	holding driver of glitch victim net5570, from BUFx3_ASAP7_75t_R
rule	net5570	SI_2S	-	glitch victim, holding driver BUFx3_ASAP7_75t_R
size	rebuffer5997	INVx8_ASAP7_75t_R	-	holding driver of glitch victim net5994, from INVx4_ASAP7_75t_R
rule	net5994	SI_2S	-	glitch victim, holding driver INVx4_ASAP7_75t_R
size	rebuffer2131	BUFx8_ASAP7_75t_R	-	holding driver of glitch victim net2128, from BUFx4_ASAP7_75t_R
rule	net2128	SI_2S	-	glitch victim, holding driver BUFx4_ASAP7_75t_R
size	rebuffer1239	INVx8_ASAP7_75t_R	-	holding driver of glitch victim net1236, from INVx4_ASAP7_75t_R
rule	net1236	SI_2S	-	glitch victim, holding driver INVx4_ASAP7_75t_R
rule	_06531_	SI_2S	-	glitch victim, holding driver INVx1_ASAP7_75t_SL
size	rebuffer4592	INVx8_ASAP7_75t_R	-	holding driver of glitch victim net4589, from INVx4_ASAP7_75t_R
rule	net4589	SI_2S	-	glitch victim, holding driver INVx4_ASAP7_75t_R
size	rebuffer1397	BUFx6f_ASAP7_75t_R	-	holding driver of glitch victim net1394, from BUFx3_ASAP7_75t_R
rule	net1394	SI_2S	-	glitch victim, holding driver BUFx3_ASAP7_75t_R
size	rebuffer1272	BUFx12f_ASAP7_75t_R	-	holding driver of glitch victim net1269, from BUFx5_ASAP7_75t_R
rule	net1269	SI_2S	-	glitch victim, holding driver BUFx5_ASAP7_75t_R
rule	net4553	SI_2S	-	aggressor of the clock net clknet_0__07524_ (glitch), spaced so that the clock keeps its 1.4 wiring
rule	net4551	SI_2S	-	aggressor of the clock net clknet_0__07524_ (glitch), spaced so that the clock keeps its 1.4 wiring
