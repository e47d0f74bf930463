# Partition cau_part sign-off, release 1.6
# The rst_n ECO on the routed partition of release 1.2, judged against that
# database. make signoff rebuilds the 1.2 partition and runs the ECO stage on
# it (make eco-rst-part).
include = "signoff/cau_part.limits.toml"
design = "designs/cau_part.json"

[vars]
start_dir = "build/cau_part/eco_scan_en"
layout_dir = "build/cau_part/eco_rst_n"
# make handoff's folder for release 1.6 (HANDOFF_DIR)
handoff_dir = "build/handoff-1.6"

[files]
synth = "build/synth/cau_part/cau_part.v"
def = "$layout_dir/6_final.def"
gds = "$layout_dir/6_final.gds"

# The ECO moves rst_n's input buffer to the pin and routes the port's net
# and the buffer's net again. Ports, pins, outline, the clock tree and every
# other placed cell stay as the 1.2 partition has them.
[frozen]
start = "$start_dir/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["input201"]
reason = "input201 is rst_n's input buffer, moved from beside its load at the top of the core to the pin on the bottom edge, so that the port's 77 um of wire behind it becomes its own net under the wider spacing"

# The ECO's size: the one buffer moved, nothing added or removed, and the two
# nets with the neighbours that the router moves aside. net201's wider
# spacing moved 15 neighbours by under 0.2 um each in the first run, against
# a first goal of 10 taken from the 1.2 stage, which had no rule. The cell
# area stays that of 1.2.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 20

[[goal]]
figure = "cell_area_um2"
max = 2913.35

# Port budgets. Every band port meets a top register across the band edge, and
# each level takes half of the time between the two registers: half the period
# in the mission modes, and half of the 2 ns stagger between the top's scan
# clock and the nearest partition's in the scan modes.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["rst_n", "in_*", "out_*", "bist_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5555]
output_ns = [0.0, 0.5555]

[[timing.port]]
name = ["rst_n", "in_*", "out_*", "bist_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# The chains carry nothing in the mission modes, so their ports get a tenth of
# the period. In the scan modes the previous group's lockup latch opens 3 ns
# after this partition's edge, and this partition's own latch opens 5 ns after
# it, 7 ns before the next group samples.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.1111]
output_ns = [0.0, 0.1111]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 3.0]

# The tester changes scan_en in a dead cycle, 1 to 5 ns after it raises
# scan_clk_p3 at the top's port. Carried through the top's tree and counted
# from this partition's edge, it arrives no earlier than 1.06 ns (u_part3, FF)
# and no later than 11.50 ns (u_part0, SS), and is taken by the capture edge
# one period later. The late end has 0.5 ns added for the clock arrival that
# it is counted from.
[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [1.0, 12.0]

[[mode]]
name = "func"
sdc = ["constraints/cau_part/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cau_part/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cau_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cau_part/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/cau_sram_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

# The partition is tested where it stands, in the top's bench, which also
# holds the top's own SRAMs.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/cau_sram_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["*scan_lockup*"]
reason = "each chain's segment ends in a negative-level lockup latch (DLLx1) that holds the bit across the next group's later shift edge"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock and reset multiplexers that test_mode selects stand at the top, so the partition keeps the port for its wiring only"

[power]
mode = "func"
macro_mw = { fakeram_256x128 = 4.0 }

# Committed hand-off views of release 1.6, written by make handoff and
# copied by make views: the functional model of each corner, and those of
# shift and capture
[[rebuilt]]
committed = "views/1.6/cau_part/cau_part.lef"
built = "$handoff_dir/cau_part/cau_part.lef"

[[rebuilt]]
committed = "views/1.6/cau_part/cau_part_slow.lib"
built = "$handoff_dir/cau_part/cau_part_slow.lib"

[[rebuilt]]
committed = "views/1.6/cau_part/cau_part_typical.lib"
built = "$handoff_dir/cau_part/cau_part_typical.lib"

[[rebuilt]]
committed = "views/1.6/cau_part/cau_part_fast.lib"
built = "$handoff_dir/cau_part/cau_part_fast.lib"

[[rebuilt]]
committed = "views/1.6/cau_part/cau_part_shift_*.lib"
built = "$handoff_dir/cau_part/cau_part_shift_*.lib"

[[rebuilt]]
committed = "views/1.6/cau_part/cau_part_capture_*.lib"
built = "$handoff_dir/cau_part/cau_part_capture_*.lib"
