include = "signoff/chartres_jde.limits.toml"
name = "chartres_jde_eco"
design = "design.json"
patience = 8

[vars]
run = "eco"
base = "main"
synth_dir = "build/synth"

[files]
synth = "$synth_dir/chartres_jde.v"
def = "build/pnr/$run/final.def"
gds = "build/pnr/$run/final.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/shift.sdc"]

# the top-level revision, a script on the base run's routed database
[frozen]
start = "build/pnr/$base/final.def"
keep = ["clock_tree", "logic", "outline", "pins"]
except = ["grad_in_*"]
reason = "the clock tree, the logic, the outline and every pin but the gradient input's stay as signed off; the revision moves the 515 grad_in_ pins to the east half of the north edge, and placement changes where its repairs add or resize cells"

# revised budgets
[[timing.port]]
name = ["jag_in_*", "len_in_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["tile_out_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# uniform rows at one beat a clock, which the main bench does not hold
[[extra_bench]]
top = "uniform_rows_tb"
files = ["tb/jde_reference_pkg.sv", "tb/uniform_rows_tb.sv"]
plusargs = ["+samples=512"]

# late cuts of the gradient stream, and counter reads across a short core
# reset; the design stands flattened here, so the bench keeps to its ports
[[extra_bench]]
top = "cut_reset_tb"
files = ["tb/jde_reference_pkg.sv", "tb/cut_reset_tb.sv"]
defines = ["PORTS_ONLY"]

# forward jobs whose length stream is held back, so that the block waits for
# lengths with a row in hand
[[extra_bench]]
top = "held_lengths_tb"
files = ["tb/jde_reference_pkg.sv", "tb/held_lengths_tb.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# feed points where the die's M8 straps cross the block's M7 straps. The M8
# straps of each supply are 45 um apart, and the two supplies alternate
sources.VDD = [
  ["M7", 4.584, 20.0], ["M7", 15.384, 20.0], ["M7", 26.184, 20.0], ["M7", 36.984, 20.0],
  ["M7", 47.784, 20.0], ["M7", 58.584, 20.0], ["M7", 69.384, 20.0], ["M7", 80.184, 20.0],
  ["M7", 90.984, 20.0], ["M7", 101.784, 20.0], ["M7", 112.584, 20.0], ["M7", 123.384, 20.0],
  ["M7", 134.184, 20.0], ["M7", 144.984, 20.0], ["M7", 155.784, 20.0], ["M7", 166.584, 20.0],
  ["M7", 177.384, 20.0], ["M7", 188.184, 20.0], ["M7", 198.984, 20.0], ["M7", 4.584, 65.0],
  ["M7", 15.384, 65.0], ["M7", 26.184, 65.0], ["M7", 36.984, 65.0], ["M7", 47.784, 65.0],
  ["M7", 58.584, 65.0], ["M7", 69.384, 65.0], ["M7", 80.184, 65.0], ["M7", 90.984, 65.0],
  ["M7", 101.784, 65.0], ["M7", 112.584, 65.0], ["M7", 123.384, 65.0], ["M7", 134.184, 65.0],
  ["M7", 144.984, 65.0], ["M7", 155.784, 65.0], ["M7", 166.584, 65.0], ["M7", 177.384, 65.0],
  ["M7", 188.184, 65.0], ["M7", 198.984, 65.0], ["M7", 4.584, 110.0], ["M7", 15.384, 110.0],
  ["M7", 26.184, 110.0], ["M7", 36.984, 110.0], ["M7", 47.784, 110.0], ["M7", 58.584, 110.0],
  ["M7", 69.384, 110.0], ["M7", 80.184, 110.0], ["M7", 90.984, 110.0], ["M7", 101.784, 110.0],
  ["M7", 112.584, 110.0], ["M7", 123.384, 110.0], ["M7", 134.184, 110.0], ["M7", 144.984, 110.0],
  ["M7", 155.784, 110.0], ["M7", 166.584, 110.0], ["M7", 177.384, 110.0], ["M7", 188.184, 110.0],
  ["M7", 198.984, 110.0], ["M7", 4.584, 155.0], ["M7", 15.384, 155.0], ["M7", 26.184, 155.0],
  ["M7", 36.984, 155.0], ["M7", 47.784, 155.0], ["M7", 58.584, 155.0], ["M7", 69.384, 155.0],
  ["M7", 80.184, 155.0], ["M7", 90.984, 155.0], ["M7", 101.784, 155.0], ["M7", 112.584, 155.0],
  ["M7", 123.384, 155.0], ["M7", 134.184, 155.0], ["M7", 144.984, 155.0], ["M7", 155.784, 155.0],
  ["M7", 166.584, 155.0], ["M7", 177.384, 155.0], ["M7", 188.184, 155.0], ["M7", 198.984, 155.0],
  ["M7", 4.584, 200.0], ["M7", 15.384, 200.0], ["M7", 26.184, 200.0], ["M7", 36.984, 200.0],
  ["M7", 47.784, 200.0], ["M7", 58.584, 200.0], ["M7", 69.384, 200.0], ["M7", 80.184, 200.0],
  ["M7", 90.984, 200.0], ["M7", 101.784, 200.0], ["M7", 112.584, 200.0], ["M7", 123.384, 200.0],
  ["M7", 134.184, 200.0], ["M7", 144.984, 200.0], ["M7", 155.784, 200.0], ["M7", 166.584, 200.0],
  ["M7", 177.384, 200.0], ["M7", 188.184, 200.0], ["M7", 198.984, 200.0], ["M7", 4.584, 245.0],
  ["M7", 15.384, 245.0], ["M7", 26.184, 245.0], ["M7", 36.984, 245.0], ["M7", 47.784, 245.0],
  ["M7", 58.584, 245.0], ["M7", 69.384, 245.0], ["M7", 80.184, 245.0], ["M7", 90.984, 245.0],
  ["M7", 107.176, 245.0], ["M7", 123.384, 245.0], ["M7", 131.896, 245.0], ["M7", 148.616, 245.0],
  ["M7", 173.336, 245.0], ["M7", 188.184, 245.0], ["M7", 198.984, 245.0]
]
sources.VSS = [
  ["M7", 3.080, 42.5], ["M7", 13.880, 42.5], ["M7", 24.680, 42.5], ["M7", 35.480, 42.5],
  ["M7", 46.280, 42.5], ["M7", 57.080, 42.5], ["M7", 67.880, 42.5], ["M7", 78.680, 42.5],
  ["M7", 89.480, 42.5], ["M7", 100.280, 42.5], ["M7", 111.080, 42.5], ["M7", 121.880, 42.5],
  ["M7", 132.680, 42.5], ["M7", 143.480, 42.5], ["M7", 154.280, 42.5], ["M7", 165.080, 42.5],
  ["M7", 175.880, 42.5], ["M7", 186.680, 42.5], ["M7", 197.480, 42.5], ["M7", 3.080, 87.5],
  ["M7", 13.880, 87.5], ["M7", 24.680, 87.5], ["M7", 35.480, 87.5], ["M7", 46.280, 87.5],
  ["M7", 57.080, 87.5], ["M7", 67.880, 87.5], ["M7", 78.680, 87.5], ["M7", 89.480, 87.5],
  ["M7", 100.280, 87.5], ["M7", 111.080, 87.5], ["M7", 121.880, 87.5], ["M7", 132.680, 87.5],
  ["M7", 143.480, 87.5], ["M7", 154.280, 87.5], ["M7", 165.080, 87.5], ["M7", 175.880, 87.5],
  ["M7", 186.680, 87.5], ["M7", 197.480, 87.5], ["M7", 3.080, 132.5], ["M7", 13.880, 132.5],
  ["M7", 24.680, 132.5], ["M7", 35.480, 132.5], ["M7", 46.280, 132.5], ["M7", 57.080, 132.5],
  ["M7", 67.880, 132.5], ["M7", 78.680, 132.5], ["M7", 89.480, 132.5], ["M7", 100.280, 132.5],
  ["M7", 111.080, 132.5], ["M7", 121.880, 132.5], ["M7", 132.680, 132.5], ["M7", 143.480, 132.5],
  ["M7", 154.280, 132.5], ["M7", 165.080, 132.5], ["M7", 175.880, 132.5], ["M7", 186.680, 132.5],
  ["M7", 197.480, 132.5], ["M7", 3.080, 177.5], ["M7", 13.880, 177.5], ["M7", 24.680, 177.5],
  ["M7", 35.480, 177.5], ["M7", 46.280, 177.5], ["M7", 57.080, 177.5], ["M7", 67.880, 177.5],
  ["M7", 78.680, 177.5], ["M7", 89.480, 177.5], ["M7", 100.280, 177.5], ["M7", 111.080, 177.5],
  ["M7", 121.880, 177.5], ["M7", 132.680, 177.5], ["M7", 143.480, 177.5], ["M7", 154.280, 177.5],
  ["M7", 165.080, 177.5], ["M7", 175.880, 177.5], ["M7", 186.680, 177.5], ["M7", 197.480, 177.5],
  ["M7", 3.080, 222.5], ["M7", 13.880, 222.5], ["M7", 24.680, 222.5], ["M7", 35.480, 222.5],
  ["M7", 46.280, 222.5], ["M7", 57.080, 222.5], ["M7", 67.880, 222.5], ["M7", 78.680, 222.5],
  ["M7", 89.480, 222.5], ["M7", 100.280, 222.5], ["M7", 111.080, 222.5], ["M7", 121.880, 222.5],
  ["M7", 132.680, 222.5], ["M7", 143.480, 222.5], ["M7", 154.280, 222.5], ["M7", 165.080, 222.5],
  ["M7", 175.880, 222.5], ["M7", 186.680, 222.5], ["M7", 197.480, 222.5], ["M7", 3.080, 267.5],
  ["M7", 13.880, 267.5], ["M7", 24.680, 267.5], ["M7", 35.480, 267.5], ["M7", 46.280, 267.5],
  ["M7", 57.080, 267.5], ["M7", 67.880, 267.5], ["M7", 78.680, 267.5], ["M7", 89.480, 267.5],
  ["M7", 105.672, 267.5], ["M7", 121.880, 267.5], ["M7", 130.392, 267.5], ["M7", 147.112, 267.5],
  ["M7", 165.080, 267.5], ["M7", 171.832, 267.5], ["M7", 197.480, 267.5]
]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, each released through its own two-flop jde_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the reset synchronisers stay off the chains, so shifting leaves their structure as in operation"

# handshakes between clk and reg_clk
[[crossing]]
scheme = "synchroniser"
from = [
  "u_regs.start_level",
  "u_regs.done_level",
  "u_regs.alive_level",
  "u_regs.counter_level",
  "u_ctrl.start_acknowledge",
  "u_ctrl.done_request",
  "u_ctrl.core_alive",
  "u_ctrl.core_busy",
  "u_ctrl.counter_acknowledge",
]
reason = "four-phase handshake levels, each taken through a two-flop jde_sync"

[[crossing]]
scheme = "qualified"
from = [
  "u_regs.request_samples",
  "u_regs.request_max_length",
  "u_regs.request_backward",
  "u_regs.counter_select",
]
reason = "descriptor and counter select, held static while the synchronised start or counter request is high"

[[crossing]]
scheme = "qualified"
from = [
  "u_ctrl.done_errors",
  "u_ctrl.done_cut",
  "u_ctrl.counter_value",
]
reason = "completion bits, cut and counter snapshot, held static while the synchronised completion request or counter acknowledge is high"

# register port
[[allow]]
what = "unread_input"
names = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
         "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
         "reg_wdata[30]"]
reason = "no register of the map has a field in these bits, so writes to them are ignored"
