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
