# Partition cau_part sign-off, release 1.0
# The routed partition as the flow builds it. Release 1.2 buffers its scan_en
# pin by an ECO stage, judged in signoff/cau_part_eco.toml, which also holds
# the hand-off views.
include = "signoff/cau_part.limits.toml"
design = "designs/cau_part.json"

# make handoff's folder (HANDOFF_DIR)
[vars]
handoff_dir = "build/handoff"

[files]
synth = "build/synth/cau_part/cau_part.v"
def = "build/cau_part/results/asap7/cau_part/base/6_final.def"
gds = "build/cau_part/results/asap7/cau_part/base/6_final.gds"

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
