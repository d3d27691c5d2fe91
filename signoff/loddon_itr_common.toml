# cfg_clk is core_clk divided by two outside the block, with rising edges
# aligned (the specification, "Clocks and crossings"): the two keep a fixed
# phase, and the constraints time them together on one time origin.
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/flow/results/asap7/loddon_itr/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/loddon_itr/$variant/6_final.odb"
gds = "build/flow/results/asap7/loddon_itr/$variant/6_final.gds"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# SCAN PORTS AND SHIFT-MODE BUDGETS
# Scan ports carry a core_clk budget of half the period in func and 2 ns of
# the 5 ns shift clock. In shift the functional ports keep their budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "fence_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "key_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]

[[timing.port]]
name = "irq"
modes = ["shift"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis"

# EXTRA BENCH
# The height-6 zeroing job is the only one whose top line is built from level-5 digests, the first place
# where the loader's level-5 node index is seen. It takes 7.5 M cycles, about 15 s on the RTL, so it is
# kept out of the main bench and the netlist runs.
[[extra_bench]]
top = "loddon_itr_tb"
files = [
  "tb/itr_tb_pkg.sv",
  "tb/itr_tb_kmac_pkg.sv",
  "tb/itr_tb_axi_memory.sv",
  "tb/itr_tb_axil_driver.sv",
  "tb/itr_tb_key_manager.sv",
  "tb/itr_tb_fence_driver.sv",
  "tb/itr_tb_scoreboard.sv",
  "tb/loddon_itr_tb.sv",
]
timescale = "1ns/1ps"
plusargs = ["+test=tall_zeroing +seed=13"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each through a two-flop synchronizer in its own domain"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (DLLx1, open while the launching clock is low) where a chain passes from core_clk's flops to cfg_clk's"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "s_axil_bresp", "s_axil_rresp"]
reason = "fixed by the interface: every read is a burst of 8 beats, a write burst is 1 or 8 beats, and register accesses always answer OKAY"

[[allow]]
what = "unread_input"
names = ["fence_req_addr[0]", "fence_req_addr[1]", "fence_req_addr[2]", "fence_req_addr[3]", "fence_req_addr[4]", "fence_req_addr[5]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "m_axi_rlast"]
reason = "fences are judged per 64-byte line; registers are 32-bit words; the AXI master counts the 8 beats of each read burst, and checks RLAST against the count only in an assertion of the simulation"
