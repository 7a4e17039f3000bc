# ============================================================================
# ase_top.toml
# Sign-off configuration of the top level
# ============================================================================
include = ["signoff/ase_top.limits.toml", "signoff/ase_top.bumps.toml"]
design  = "designs/ase_top.json"

# A run on an earlier stage's database, to try the configuration before
# routing, sets -D stage=6_detail_place, and -D views=build/flow/slice for
# the placed slice's abstract.
[vars]
stage = "11_finish"
views = "build/flow/slice/views"

[files]
synth = "build/flow/top/1_synth.v"
odb   = "build/flow/top/$stage.odb"
gds   = "build/flow/top/ase_top.gds"

# Memories inside the slices, with the project's own models and the
# Liberty copies without power groups (make sram-views)
[[macro]]
name  = "fakeram_256x128"
lib   = { typical = "build/sram/fakeram_256x128.lib" }
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
lib   = { typical = "build/sram/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.v"]

# The hardened slice, by the views of its routed database (make
# slice-views), which are not committed. Its power is that of its own run.
[[macro]]
name   = "ase_slice"
lef    = "$views/ase_slice.lef"
gds    = "$views/ase_slice.gds"
lib    = { slow = "$views/ase_slice_slow.lib", typical = "$views/ase_slice_typical.lib", fast = "$views/ase_slice_fast.lib" }
report = "build/signoff/ase_slice/report.json"

# The stream and DMA ports keep the specification's budgets in shift mode.
# The limits give these budgets for func and sleep only, and every port
# needs a budget in shift mode as well.
[[timing.port]]
name      = "op_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rsp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "dma_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Ports that the specification's limits leave to the project: the power
# handshake output on the north edge keeps the stream ports' budget, and
# the south-edge scan ports take 100 ps, so that the spine keeps 700 ps to
# meet the slices' own 800 ps budget for scan_en and scan_in.
[[timing.port]]
name      = "pm_*"
output_ns = [0.0, 0.56]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Clocks and asynchronous resets take a driver only. The clocks need no
# budget, and each reset is bounded by the maximum delay of 1.0 ns to its
# first synchronizer flop.
[[timing.port]]
name   = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

# Modes: functional at all three corners, slices off, and scan shift with scan_en held
[[mode]]
name    = "func"
sdc     = ["constraints/ase_top.func.sdc", "constraints/ase_top.scan.sdc", "constraints/ase_top.scan_held.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name    = "sleep"
sdc     = ["constraints/ase_top.sleep.sdc", "constraints/ase_top.scan.sdc", "constraints/ase_top.scan_held.sdc"]
corners = ["SS", "FF"]

[[mode]]
name    = "shift"
sdc     = ["constraints/ase_top.shift.sdc", "constraints/ase_top.scan.sdc", "constraints/ase_top.shift_enable.sdc"]
corners = ["SS", "FF"]

# Asynchronous inputs, each into its own two-flop synchronizer
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_dma_n"]
reason = "outside pins, each into an ase_reset_sync of its own clock that synchronizes assertion and release"

[[crossing]]
scheme = "synchroniser"
from   = ["pm_off_req", "pm_power_good"]
reason = "outside pins from the power controller, each into an ase_sync on clk_core"

# Unused operation lane fields
[[allow]]
what   = "unread_input"
names  = [
  "op_data[4]", "op_data[5]", "op_data[6]", "op_data[7]", "op_data[8]",
  "op_data[9]", "op_data[10]", "op_data[11]", "op_data[12]", "op_data[13]",
  "op_data[14]", "op_data[15]", "op_data[97]", "op_data[98]", "op_data[99]",
  "op_data[100]", "op_data[101]", "op_data[102]", "op_data[103]",
  "op_data[104]", "op_data[105]", "op_data[106]", "op_data[107]",
  "op_data[108]", "op_data[109]", "op_data[110]", "op_data[111]",
  "op_data[112]", "op_data[113]", "op_data[114]", "op_data[115]",
  "op_data[116]", "op_data[117]", "op_data[118]", "op_data[119]",
  "op_data[120]", "op_data[121]", "op_data[122]", "op_data[123]",
  "op_data[124]", "op_data[125]", "op_data[126]", "op_data[127]",
  "op_data[132]", "op_data[133]", "op_data[134]", "op_data[135]",
  "op_data[136]", "op_data[137]", "op_data[138]", "op_data[139]",
  "op_data[140]", "op_data[141]", "op_data[142]", "op_data[143]",
  "op_data[225]", "op_data[226]", "op_data[227]", "op_data[228]",
  "op_data[229]", "op_data[230]", "op_data[231]", "op_data[232]",
  "op_data[233]", "op_data[234]", "op_data[235]", "op_data[236]",
  "op_data[237]", "op_data[238]", "op_data[239]", "op_data[240]",
  "op_data[241]", "op_data[242]", "op_data[243]", "op_data[244]",
  "op_data[245]", "op_data[246]", "op_data[247]", "op_data[248]",
  "op_data[249]", "op_data[250]", "op_data[251]", "op_data[252]",
  "op_data[253]", "op_data[254]", "op_data[255]"
]
reason = "the ignored field (bits 15:4 of each lane) and data bits 31:1, which no configuration register holds"

# Scan added by the flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after synthesis, and the chain stitching connects scan_in and drives the six own chains' scan_out bits, which the RTL ties low"

# The bench's one-cycle core reset with scan_en at 1 runs on the RTL only,
# because scan_en shifts the chains of the netlists
[[extra_bench]]
top      = "ase_tb"
files    = ["tb/ase_ref_model.sv", "tb/ase_scoreboard.sv", "tb/ase_stimulus.sv", "tb/ase_tb.sv"]
plusargs = ["+test=scan_reset"]

[power]
workload = "test=workload"

# Code that no input reaches
[[coverage.exclude]]
module = "ase_power_seq"
text   = ["default: begin"]
reason = "the state register holds only the six codes of power_state_t after reset, so the arm for codes 6 and 7 is never taken"
