include = "signoff/goldeneye_pwe.limits.toml"
design = "design.json"
patience = 4

# the flow's results; -D results=FOLDER judges a copy
[vars]
results = "build/flow/results"

[files]
synth = "$results/1_synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# kit macros, with behavioural models whose writes replace the word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/pwe_sram_model.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/pwe_sram_model.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/pwe_sram_model.sv", "tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/pwe_sram_model.sv", "tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/pwe_sram_model.sv", "tb/models/fakeram7_2048x39.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the 16 chains stitched by location during layout"

# scan ports carry no traffic in the functional mode and take half the period there
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ports that the specification gives no functional budget: clocks, resets and test controls
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# crossings between clk and pclk, and the two resets
[[crossing]]
scheme = "synchroniser"
from = ["block_ready", "u_apb.req", "u_registers.ack", "u_registers.busy"]
reason = "request, acknowledge, busy and ready levels, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.meta"]
modes = ["func"]
reason = "clk's reset, synchronized for assertion and release by three flops"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_preset_sync.meta"]
modes = ["func"]
reason = "pclk's reset, synchronized for assertion and release by three flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_wdata", "u_apb.req_addr"]
to = ["u_registers.write", "u_registers.wdata", "u_registers.addr"]
reason = "held while the request level is high, and taken in clk on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_registers.reply_error", "u_registers.reply_data"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "held while the acknowledge level is high, and taken in pclk on the synchronized acknowledge"
