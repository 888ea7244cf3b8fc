include = "signoff/wgu_partition.limits.toml"
design = "designs/wgu_partition.json"

[files]
synth = "build/wgu_partition/synth.v"
odb = "build/wgu_partition/final.odb"
gds = "build/wgu_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scan_off.sdc", "constraints/wgu_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wgu_partition_shift.sdc"]

# Port budgets: every port is registered at the pin, and the top takes
# 650 ps of the cycle outside it
[[timing.port]]
name = "*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAMs of the release
[[macro]]
name = "fakeram_256x64"
lef = "build/kit/lef/fakeram_256x64.lef"
lib = "build/kit/lib/macro/fakeram_256x64.lib"

[[macro]]
name = "fakeram7_64x256"
lef = "build/kit/lef/fakeram7_64x256.lef"
lib = "build/kit/lib/macro/fakeram7_64x256.lib"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "build/kit/lef/fakeram7_256x32.lef"
lib = "build/kit/lib/macro/fakeram7_256x32.lib"

[[macro]]
name = "fakeram7_128x64"
lef = "build/kit/lef/fakeram7_128x64.lef"
lib = "build/kit/lib/macro/fakeram7_128x64.lib"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the four chains stitched in layout, and the RTL ties scan_out low"

# The partition at its own ports, with end markers without a beat and headers that change
# on idle cycles, which the top never sends
[[extra_bench]]
top = "wgu_partition_tb"
files = [
  "tb/models/fakeram_256x64.sv",
  "tb/models/fakeram7_64x256.sv",
  "tb/models/fakeram7_256x32.sv",
  "tb/models/fakeram7_128x64.sv",
  "tb/wgu_partition_tb.sv",
]
plusargs = ["+seed=1", "+seed=2"]
