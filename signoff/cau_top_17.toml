# Top cau_top sign-off, release 1.7
# The reset repairs of revision 2 as a functional ECO on the routed 1.6 top
# (make eco-resets-top), judged against that database. make signoff builds
# the partition through both of its ECOs, the 1.6 top with its hold ECO from
# the synthesis of revision 2 before the repairs, and the ECO stage on it.
include = ["signoff/cau_top.limits.toml", "signoff/cau_top.bumps.toml"]
design = "eco/design.json"

# The partitions' scan clocks rise 2 ns apart from the top's, with one period,
# so every pair has a fixed phase.
related_clocks = [["scan_clk_top", "scan_clk_p0", "scan_clk_p1", "scan_clk_p2", "scan_clk_p3"]]

[vars]
# the synthesis of the repaired sources
synth_dir = "build/synth/cau_top_eco"
layout_dir = "build/cau_top_16/eco_resets"
# the 1.6 top after its hold ECO
start_dir = "build/cau_top_16/eco_hold"
# make handoff's folder for release 1.7 (HANDOFF_DIR)
handoff_dir = "build/handoff-1.7"

[files]
synth = "$synth_dir/cau_top.v"
def = "$layout_dir/6_final.def"
gds = "$layout_dir/6_final.gds"

# A functional ECO: the 1.6 top's cells keep their places, and its ports,
# pins and outline, those of the 1.2 top, stay. The new register joins the
# tck leaf net that clocks the TAP's state register beside it.
[frozen]
start = "$start_dir/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_tap.tap_rst_n$_DFF_PN0_"]
reason = "u_tap.tap_rst_n$_DFF_PN0_ is the TAP's new Test-Logic-Reset register, clocked from clknet_leaf_1_net5410 with u_tap.state beside it"

# Targets of release 1.7: the plan's 19 cells added, none removed, moved or
# resized. The nets wired again were first held to 80, the stage's own 72
# (19 new, 24 whose pins change and 29 whose M1 or M2 wiring lies over a
# new cell) and room for neighbours. The first sign-off run of the stage's
# layout counted 112, 44 of them neighbours that the detailed router moved
# aside. Its glitch estimate then put the reset leg through the channel at
# 27.7% of VDD on M5, and holding that leg to M6 and M7 moved 12 more
# neighbours: 124 nets, 56 of them neighbours, three of those clock nets
# (clknet_0__07512_, clknet_leaf_3__07511_, clknet_leaf_45__08191_). The
# 1.6 goals stay.
[[goal]]
figure = "cells_added"
max = 19

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 124

[[goal]]
figure = "placed_cells"
max = 27000

[[goal]]
figure = "cell_area_um2"
max = 4300

[[goal]]
figure = "power_mw"
max = 199.0

# Port budgets beyond the specification's. rst_fabric_n is a fabric input. The
# chains carry nothing in the mission modes, so their ports get a tenth of the
# core period. In the scan modes the tester drives and strobes every port with
# the TAP's 40% share of the period.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["rst_fabric_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.1111]
output_ns = [0.0, 0.1111]

[[timing.port]]
name = ["cost_*", "agg_*", "aff_*", "h*", "rst_fabric_n", "scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The tester changes scan_en in a dead cycle, 1 to 5 ns after it raises
# scan_clk_p3 at the port. Counted from the mean clock arrival at the
# registers that scan_en meets, 0.31 ns (FF) to 0.54 ns (SS) after the port,
# that window covers 1.0 to 4.4 ns at every corner.
[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [1.0, 4.4]

[[mode]]
name = "func"
sdc = ["constraints/cau_top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cau_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cau_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cau_top/capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/cau_sram_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/cau_sram_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

# the partition after its rst_n ECO (make eco-rst-part)
[[macro]]
name = "cau_part"
lef = "build/cau_part/eco_rst_n/cau_part.lef"
gds = "build/cau_part/eco_rst_n/6_final.gds"
lib = { slow = "build/cau_part/eco_rst_n/cau_part_slow.lib", typical = "build/cau_part/eco_rst_n/cau_part_typical.lib", fast = "build/cau_part/eco_rst_n/cau_part_fast.lib" }
# the partition's own whole run, as make signoff-part-16 writes it
report = "build/signoff-runs/part/report.json"

# core reset
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer, and the tester holds rst_core_n steady around every scan clock edge"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["fabric_cross_rst_n*", "u_aff_fifo.aff_ready*"]
modes = ["func", "mbist"]
reason = "an outside pin, taken at the next clk_fabric edge so that the fabric side stops accepting before the core side enters reset; an edge that meets the fall resolves within the cycle, the pin stays low for at least 16 core cycles, and the release comes through u_core_ready_sync"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func", "mbist"]
reason = "an outside pin, released through the two-stage synchronizer of u_core_reset_sync"

# resets across the core and fabric domains
[[crossing]]
scheme = "synchroniser"
from = ["rst_fabric_n"]
to = ["u_fabric_reset_sync.*"]
modes = ["func", "mbist"]
reason = "the fabric reset, copied into the core so that the crossing logic stays in reset while either domain is (in the scan modes both sides run on scan_clk_top)"

[[crossing]]
scheme = "synchroniser"
from = ["core_cross_rst_n*"]
reason = "the core side's crossing reset, copied into the fabric domain so that the fabric side leaves reset only after the core side"

# affinity FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_aff_fifo.write_gray*", "u_aff_fifo.read_gray*"]
reason = "FIFO pointers in Gray code, so one bit changes per step"

[[crossing]]
scheme = "qualified"
from = ["u_aff_fifo.*entry_data*"]
reason = "FIFO words, written before the write pointer that covers them is passed to the core and read only below it"

# pass start and status
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.start_toggle*"]
reason = "START toggle, one bit that changes once per pass"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.length_last*", "u_ahb_regs.count_last*"]
reason = "START snapshot, held from START until the done token, copied by the core when the synchronized toggle arrives"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_link.request*", "u_status_link.acknowledge*"]
reason = "status handshake toggles, each changing once per word"

[[crossing]]
scheme = "qualified"
from = ["u_status_link.status_*"]
reason = "status word, held while its request is open and taken by the fabric side on the synchronized request"

# BIST control and results
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_ctrl_toggle*"]
reason = "BIST command toggle from the TAP's Update-DR, one bit that changes once per command"

[[crossing]]
scheme = "qualified"
from = ["u_tap.mbist_ctrl*"]
reason = "MBIST_CTRL bits, held from Update-DR and read by the BIST controller when the synchronized toggle arrives"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.*"]
to = ["u_tap.u_status_sync.*"]
reason = "BIST done, running and fail bits, which hold steady while the BIST is done and are read through the TAP only then"

# test reset
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.tap_rst_n*"]
to = ["u_mbist.u_trst_sync.*"]
reason = "the TAP's Test-Logic-Reset register, low after trst_n or five tck cycles with TMS high, copied into the core to stop a running BIST"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
reason = "IEEE 1149.1 asynchronous reset of the TAP and MBIST_CTRL, which must act with tck stopped. Its release needs no synchronizer, because the TAP leaves Test-Logic-Reset only when TMS is low on a tck edge"

[[inserted]]
hold = { scan_en = 0, "u_part0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops, its chain segment and the lockup latches are added in the layout, so u_part0 takes its chain inputs from the top's lockup latches and no longer from the scan_in ports; with scan_en at 0 the partition never reads them, so they are held alike in both netlists"

[[allow]]
what = "latch"
names = ["*scan_lockup*"]
reason = "each chain's segment ends in a negative-level lockup latch (DLLx1) that holds the bit across the next group's later shift edge"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock"]
reason = "AHB-Lite inputs that the register interface ignores, since it answers single word transfers only"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "only word transfers are taken, so the byte address bits carry nothing, and htrans[1] alone tells an active transfer (NONSEQ or SEQ) from IDLE or BUSY"

[[allow]]
what = "unread_input"
names = ["hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the widest writable field is 11 bits (WIDTH, HEIGHT), so write data bits 31 to 11 are never stored"

[[allow]]
what = "constant_output"
names = ["hrdata[21]", "hrdata[23]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "bits above the 21-bit UNDERRUN_COUNT come from the ID register alone, whose value 0x43415502 has these bits at 0"

[power]
mode = "func"
macro_mw = { fakeram_256x64 = 2.5 }

# Committed hand-off views, written by make handoff and copied by make views
# (views/1.7):
# the functional model of each corner, and those of shift and capture
[[rebuilt]]
committed = "views/1.7/cau_top/cau_top.lef"
built = "$handoff_dir/cau_top/cau_top.lef"

[[rebuilt]]
committed = "views/1.7/cau_top/cau_top_slow.lib"
built = "$handoff_dir/cau_top/cau_top_slow.lib"

[[rebuilt]]
committed = "views/1.7/cau_top/cau_top_typical.lib"
built = "$handoff_dir/cau_top/cau_top_typical.lib"

[[rebuilt]]
committed = "views/1.7/cau_top/cau_top_fast.lib"
built = "$handoff_dir/cau_top/cau_top_fast.lib"

[[rebuilt]]
committed = "views/1.7/cau_top/cau_top_shift_*.lib"
built = "$handoff_dir/cau_top/cau_top_shift_*.lib"

[[rebuilt]]
committed = "views/1.7/cau_top/cau_top_capture_*.lib"
built = "$handoff_dir/cau_top/cau_top_capture_*.lib"
