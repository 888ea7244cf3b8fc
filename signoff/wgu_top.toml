include = "signoff/wgu_top.limits.toml"
design = "design.json"
# Give each tool four times its time-out, because the unit is read flat (about 340,000 cells)
patience = 4

[files]
synth = "build/wgu_top/synth.v"
odb = "build/topflow/final.odb"
gds = "build/topflow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scan_off.sdc", "constraints/wgu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wgu_top_shift.sdc"]

# Port budgets beyond the specification's streams and ring
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# hardened partition, eight copies
[[macro]]
name = "wgu_partition"
lef = "build/wgu_partition/views/wgu_partition.lef"
gds = "build/wgu_partition/final.gds"
lib = { slow = "build/wgu_partition/views/wgu_partition_slow.lib", typical = "build/wgu_partition/views/wgu_partition_typical.lib", fast = "build/wgu_partition/views/wgu_partition_fast.lib" }

# SRAMs inside the partition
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
reason = "the top's three chains are stitched in layout and the RTL ties its scan_out bits low"

# clock crossings between clk and ring_clk
# Synthesis merges each 3-bit pointer's top Gray bit with the equal top binary bit, so bit 2
# reaches its synchroniser from the binary register.
[[crossing]]
scheme = "synchroniser"
from = ["u_write_fifo.write_gray[*]_reg", "u_write_fifo.read_gray[*]_reg", "u_refresh_fifo.write_gray[*]_reg",
  "u_refresh_fifo.read_gray[*]_reg", "u_write_fifo.write_binary[2]_reg", "u_write_fifo.read_binary[2]_reg",
  "u_refresh_fifo.write_binary[2]_reg", "u_refresh_fifo.read_binary[2]_reg"]
gated_by = ["core_rst_n"]
reason = "Gray-coded FIFO pointers, each into a two-flop wgu_sync of the reading side"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_handshake.req_reg", "u_registers.u_handshake.ack_reg", "u_ring_node.u_handshake.req_reg",
  "u_ring_node.u_handshake.ack_reg"]
reason = "four-phase link request and acknowledge flags, each into a two-flop wgu_sync of the other side"

[[crossing]]
scheme = "qualified"
from = ["u_write_fifo.entry*", "u_refresh_fifo.entry*"]
reason = "FIFO words, read only once the synchronised write pointer shows them written"

# The SRAMs' 2 mW each is counted in the partition's own run, which the top takes for each copy
[power]

# Bumps, written by flow/top/bump_sources.py: each rail on its own 50 um grid with 16 um pads, VSS offset by
# 25 um in x and y. Each pad feeds the M9 straps under it at three points.
sources.VDD = [
  ["M9", 27.50, 19.0], ["M9", 27.50, 25.0], ["M9", 27.50, 31.0], ["M9", 70.70, 19.0],
  ["M9", 70.70, 25.0], ["M9", 70.70, 31.0], ["M9", 81.50, 19.0], ["M9", 81.50, 25.0],
  ["M9", 81.50, 31.0], ["M9", 124.70, 19.0], ["M9", 124.70, 25.0], ["M9", 124.70, 31.0],
  ["M9", 167.90, 19.0], ["M9", 167.90, 25.0], ["M9", 167.90, 31.0], ["M9", 178.70, 19.0],
  ["M9", 178.70, 25.0], ["M9", 178.70, 31.0], ["M9", 221.90, 19.0], ["M9", 221.90, 25.0],
  ["M9", 221.90, 31.0], ["M9", 275.90, 19.0], ["M9", 275.90, 25.0], ["M9", 275.90, 31.0],
  ["M9", 319.10, 19.0], ["M9", 319.10, 25.0], ["M9", 319.10, 31.0], ["M9", 329.90, 19.0],
  ["M9", 329.90, 25.0], ["M9", 329.90, 31.0], ["M9", 373.10, 19.0], ["M9", 373.10, 25.0],
  ["M9", 373.10, 31.0], ["M9", 427.10, 19.0], ["M9", 427.10, 25.0], ["M9", 427.10, 31.0],
  ["M9", 27.50, 69.0], ["M9", 27.50, 75.0], ["M9", 27.50, 81.0], ["M9", 70.70, 69.0],
  ["M9", 70.70, 75.0], ["M9", 70.70, 81.0], ["M9", 81.50, 69.0], ["M9", 81.50, 75.0],
  ["M9", 81.50, 81.0], ["M9", 124.70, 69.0], ["M9", 124.70, 75.0], ["M9", 124.70, 81.0],
  ["M9", 167.90, 69.0], ["M9", 167.90, 75.0], ["M9", 167.90, 81.0], ["M9", 178.70, 69.0],
  ["M9", 178.70, 75.0], ["M9", 178.70, 81.0], ["M9", 221.90, 69.0], ["M9", 221.90, 75.0],
  ["M9", 221.90, 81.0], ["M9", 275.90, 69.0], ["M9", 275.90, 75.0], ["M9", 275.90, 81.0],
  ["M9", 319.10, 69.0], ["M9", 319.10, 75.0], ["M9", 319.10, 81.0], ["M9", 329.90, 69.0],
  ["M9", 329.90, 75.0], ["M9", 329.90, 81.0], ["M9", 373.10, 69.0], ["M9", 373.10, 75.0],
  ["M9", 373.10, 81.0], ["M9", 427.10, 69.0], ["M9", 427.10, 75.0], ["M9", 427.10, 81.0],
  ["M9", 27.50, 119.0], ["M9", 27.50, 125.0], ["M9", 27.50, 131.0], ["M9", 70.70, 119.0],
  ["M9", 70.70, 125.0], ["M9", 70.70, 131.0], ["M9", 81.50, 119.0], ["M9", 81.50, 125.0],
  ["M9", 81.50, 131.0], ["M9", 124.70, 119.0], ["M9", 124.70, 125.0], ["M9", 124.70, 131.0],
  ["M9", 167.90, 119.0], ["M9", 167.90, 125.0], ["M9", 167.90, 131.0], ["M9", 178.70, 119.0],
  ["M9", 178.70, 125.0], ["M9", 178.70, 131.0], ["M9", 221.90, 119.0], ["M9", 221.90, 125.0],
  ["M9", 221.90, 131.0], ["M9", 275.90, 119.0], ["M9", 275.90, 125.0], ["M9", 275.90, 131.0],
  ["M9", 319.10, 119.0], ["M9", 319.10, 125.0], ["M9", 319.10, 131.0], ["M9", 329.90, 119.0],
  ["M9", 329.90, 125.0], ["M9", 329.90, 131.0], ["M9", 373.10, 119.0], ["M9", 373.10, 125.0],
  ["M9", 373.10, 131.0], ["M9", 427.10, 119.0], ["M9", 427.10, 125.0], ["M9", 427.10, 131.0],
  ["M9", 27.50, 169.0], ["M9", 27.50, 175.0], ["M9", 27.50, 181.0], ["M9", 70.70, 169.0],
  ["M9", 70.70, 175.0], ["M9", 70.70, 181.0], ["M9", 81.50, 169.0], ["M9", 81.50, 175.0],
  ["M9", 81.50, 181.0], ["M9", 124.70, 169.0], ["M9", 124.70, 175.0], ["M9", 124.70, 181.0],
  ["M9", 167.90, 169.0], ["M9", 167.90, 175.0], ["M9", 167.90, 181.0], ["M9", 178.70, 169.0],
  ["M9", 178.70, 175.0], ["M9", 178.70, 181.0], ["M9", 221.90, 169.0], ["M9", 221.90, 175.0],
  ["M9", 221.90, 181.0], ["M9", 275.90, 169.0], ["M9", 275.90, 175.0], ["M9", 275.90, 181.0],
  ["M9", 319.10, 169.0], ["M9", 319.10, 175.0], ["M9", 319.10, 181.0], ["M9", 329.90, 169.0],
  ["M9", 329.90, 175.0], ["M9", 329.90, 181.0], ["M9", 373.10, 169.0], ["M9", 373.10, 175.0],
  ["M9", 373.10, 181.0], ["M9", 427.10, 169.0], ["M9", 427.10, 175.0], ["M9", 427.10, 181.0],
  ["M9", 27.50, 219.0], ["M9", 27.50, 225.0], ["M9", 27.50, 231.0], ["M9", 70.70, 219.0],
  ["M9", 70.70, 225.0], ["M9", 70.70, 231.0], ["M9", 81.50, 219.0], ["M9", 81.50, 225.0],
  ["M9", 81.50, 231.0], ["M9", 124.70, 219.0], ["M9", 124.70, 225.0], ["M9", 124.70, 231.0],
  ["M9", 167.90, 219.0], ["M9", 167.90, 225.0], ["M9", 167.90, 231.0], ["M9", 178.70, 219.0],
  ["M9", 178.70, 225.0], ["M9", 178.70, 231.0], ["M9", 221.90, 219.0], ["M9", 221.90, 225.0],
  ["M9", 221.90, 231.0], ["M9", 275.90, 219.0], ["M9", 275.90, 225.0], ["M9", 275.90, 231.0],
  ["M9", 319.10, 219.0], ["M9", 319.10, 225.0], ["M9", 319.10, 231.0], ["M9", 329.90, 219.0],
  ["M9", 329.90, 225.0], ["M9", 329.90, 231.0], ["M9", 373.10, 219.0], ["M9", 373.10, 225.0],
  ["M9", 373.10, 231.0], ["M9", 427.10, 219.0], ["M9", 427.10, 225.0], ["M9", 427.10, 231.0],
  ["M9", 27.50, 269.0], ["M9", 27.50, 275.0], ["M9", 27.50, 281.0], ["M9", 70.70, 269.0],
  ["M9", 70.70, 275.0], ["M9", 70.70, 281.0], ["M9", 81.50, 269.0], ["M9", 81.50, 275.0],
  ["M9", 81.50, 281.0], ["M9", 124.70, 269.0], ["M9", 124.70, 275.0], ["M9", 124.70, 281.0],
  ["M9", 167.90, 269.0], ["M9", 167.90, 275.0], ["M9", 167.90, 281.0], ["M9", 178.70, 269.0],
  ["M9", 178.70, 275.0], ["M9", 178.70, 281.0], ["M9", 221.90, 269.0], ["M9", 221.90, 275.0],
  ["M9", 221.90, 281.0], ["M9", 275.90, 269.0], ["M9", 275.90, 275.0], ["M9", 275.90, 281.0],
  ["M9", 319.10, 269.0], ["M9", 319.10, 275.0], ["M9", 319.10, 281.0], ["M9", 329.90, 269.0],
  ["M9", 329.90, 275.0], ["M9", 329.90, 281.0], ["M9", 373.10, 269.0], ["M9", 373.10, 275.0],
  ["M9", 373.10, 281.0], ["M9", 427.10, 269.0], ["M9", 427.10, 275.0], ["M9", 427.10, 281.0],
  ["M9", 27.50, 319.0], ["M9", 27.50, 325.0], ["M9", 27.50, 331.0], ["M9", 70.70, 319.0],
  ["M9", 70.70, 325.0], ["M9", 70.70, 331.0], ["M9", 81.50, 319.0], ["M9", 81.50, 325.0],
  ["M9", 81.50, 331.0], ["M9", 124.70, 319.0], ["M9", 124.70, 325.0], ["M9", 124.70, 331.0],
  ["M9", 167.90, 319.0], ["M9", 167.90, 325.0], ["M9", 167.90, 331.0], ["M9", 178.70, 319.0],
  ["M9", 178.70, 325.0], ["M9", 178.70, 331.0], ["M9", 221.90, 319.0], ["M9", 221.90, 325.0],
  ["M9", 221.90, 331.0], ["M9", 275.90, 319.0], ["M9", 275.90, 325.0], ["M9", 275.90, 331.0],
  ["M9", 319.10, 319.0], ["M9", 319.10, 325.0], ["M9", 319.10, 331.0], ["M9", 329.90, 319.0],
  ["M9", 329.90, 325.0], ["M9", 329.90, 331.0], ["M9", 373.10, 319.0], ["M9", 373.10, 325.0],
  ["M9", 373.10, 331.0], ["M9", 427.10, 319.0], ["M9", 427.10, 325.0], ["M9", 427.10, 331.0],
  ["M9", 27.50, 369.0], ["M9", 27.50, 375.0], ["M9", 27.50, 381.0], ["M9", 70.70, 369.0],
  ["M9", 70.70, 375.0], ["M9", 70.70, 381.0], ["M9", 81.50, 369.0], ["M9", 81.50, 375.0],
  ["M9", 81.50, 381.0], ["M9", 124.70, 369.0], ["M9", 124.70, 375.0], ["M9", 124.70, 381.0],
  ["M9", 167.90, 369.0], ["M9", 167.90, 375.0], ["M9", 167.90, 381.0], ["M9", 178.70, 369.0],
  ["M9", 178.70, 375.0], ["M9", 178.70, 381.0], ["M9", 221.90, 369.0], ["M9", 221.90, 375.0],
  ["M9", 221.90, 381.0], ["M9", 275.90, 369.0], ["M9", 275.90, 375.0], ["M9", 275.90, 381.0],
  ["M9", 319.10, 369.0], ["M9", 319.10, 375.0], ["M9", 319.10, 381.0], ["M9", 329.90, 369.0],
  ["M9", 329.90, 375.0], ["M9", 329.90, 381.0], ["M9", 373.10, 369.0], ["M9", 373.10, 375.0],
  ["M9", 373.10, 381.0], ["M9", 427.10, 369.0], ["M9", 427.10, 375.0], ["M9", 427.10, 381.0],
  ["M9", 27.50, 419.0], ["M9", 27.50, 425.0], ["M9", 27.50, 431.0], ["M9", 70.70, 419.0],
  ["M9", 70.70, 425.0], ["M9", 70.70, 431.0], ["M9", 81.50, 419.0], ["M9", 81.50, 425.0],
  ["M9", 81.50, 431.0], ["M9", 124.70, 419.0], ["M9", 124.70, 425.0], ["M9", 124.70, 431.0],
  ["M9", 167.90, 419.0], ["M9", 167.90, 425.0], ["M9", 167.90, 431.0], ["M9", 178.70, 419.0],
  ["M9", 178.70, 425.0], ["M9", 178.70, 431.0], ["M9", 221.90, 419.0], ["M9", 221.90, 425.0],
  ["M9", 221.90, 431.0], ["M9", 275.90, 419.0], ["M9", 275.90, 425.0], ["M9", 275.90, 431.0],
  ["M9", 319.10, 419.0], ["M9", 319.10, 425.0], ["M9", 319.10, 431.0], ["M9", 329.90, 419.0],
  ["M9", 329.90, 425.0], ["M9", 329.90, 431.0], ["M9", 373.10, 419.0], ["M9", 373.10, 425.0],
  ["M9", 373.10, 431.0], ["M9", 427.10, 419.0], ["M9", 427.10, 425.0], ["M9", 427.10, 431.0],
  ["M9", 27.50, 469.0], ["M9", 27.50, 475.0], ["M9", 27.50, 481.0], ["M9", 70.70, 469.0],
  ["M9", 70.70, 475.0], ["M9", 70.70, 481.0], ["M9", 81.50, 469.0], ["M9", 81.50, 475.0],
  ["M9", 81.50, 481.0], ["M9", 124.70, 469.0], ["M9", 124.70, 475.0], ["M9", 124.70, 481.0],
  ["M9", 167.90, 469.0], ["M9", 167.90, 475.0], ["M9", 167.90, 481.0], ["M9", 178.70, 469.0],
  ["M9", 178.70, 475.0], ["M9", 178.70, 481.0], ["M9", 221.90, 469.0], ["M9", 221.90, 475.0],
  ["M9", 221.90, 481.0], ["M9", 275.90, 469.0], ["M9", 275.90, 475.0], ["M9", 275.90, 481.0],
  ["M9", 319.10, 469.0], ["M9", 319.10, 475.0], ["M9", 319.10, 481.0], ["M9", 329.90, 469.0],
  ["M9", 329.90, 475.0], ["M9", 329.90, 481.0], ["M9", 373.10, 469.0], ["M9", 373.10, 475.0],
  ["M9", 373.10, 481.0], ["M9", 427.10, 469.0], ["M9", 427.10, 475.0], ["M9", 427.10, 481.0],
  ["M9", 27.50, 519.0], ["M9", 27.50, 525.0], ["M9", 27.50, 531.0], ["M9", 70.70, 519.0],
  ["M9", 70.70, 525.0], ["M9", 70.70, 531.0], ["M9", 81.50, 519.0], ["M9", 81.50, 525.0],
  ["M9", 81.50, 531.0], ["M9", 124.70, 519.0], ["M9", 124.70, 525.0], ["M9", 124.70, 531.0],
  ["M9", 167.90, 519.0], ["M9", 167.90, 525.0], ["M9", 167.90, 531.0], ["M9", 178.70, 519.0],
  ["M9", 178.70, 525.0], ["M9", 178.70, 531.0], ["M9", 221.90, 519.0], ["M9", 221.90, 525.0],
  ["M9", 221.90, 531.0], ["M9", 275.90, 519.0], ["M9", 275.90, 525.0], ["M9", 275.90, 531.0],
  ["M9", 319.10, 519.0], ["M9", 319.10, 525.0], ["M9", 319.10, 531.0], ["M9", 329.90, 519.0],
  ["M9", 329.90, 525.0], ["M9", 329.90, 531.0], ["M9", 373.10, 519.0], ["M9", 373.10, 525.0],
  ["M9", 373.10, 531.0], ["M9", 427.10, 519.0], ["M9", 427.10, 525.0], ["M9", 427.10, 531.0],
  ["M9", 27.50, 569.0], ["M9", 27.50, 575.0], ["M9", 27.50, 581.0], ["M9", 70.70, 569.0],
  ["M9", 70.70, 575.0], ["M9", 70.70, 581.0], ["M9", 81.50, 569.0], ["M9", 81.50, 575.0],
  ["M9", 81.50, 581.0], ["M9", 124.70, 569.0], ["M9", 124.70, 575.0], ["M9", 124.70, 581.0],
  ["M9", 167.90, 569.0], ["M9", 167.90, 575.0], ["M9", 167.90, 581.0], ["M9", 178.70, 569.0],
  ["M9", 178.70, 575.0], ["M9", 178.70, 581.0], ["M9", 221.90, 569.0], ["M9", 221.90, 575.0],
  ["M9", 221.90, 581.0], ["M9", 275.90, 569.0], ["M9", 275.90, 575.0], ["M9", 275.90, 581.0],
  ["M9", 319.10, 569.0], ["M9", 319.10, 575.0], ["M9", 319.10, 581.0], ["M9", 329.90, 569.0],
  ["M9", 329.90, 575.0], ["M9", 329.90, 581.0], ["M9", 373.10, 569.0], ["M9", 373.10, 575.0],
  ["M9", 373.10, 581.0], ["M9", 427.10, 569.0], ["M9", 427.10, 575.0], ["M9", 427.10, 581.0],
  ["M9", 27.50, 619.0], ["M9", 27.50, 625.0], ["M9", 27.50, 631.0], ["M9", 70.70, 619.0],
  ["M9", 70.70, 625.0], ["M9", 70.70, 631.0], ["M9", 81.50, 619.0], ["M9", 81.50, 625.0],
  ["M9", 81.50, 631.0], ["M9", 124.70, 619.0], ["M9", 124.70, 625.0], ["M9", 124.70, 631.0],
  ["M9", 167.90, 619.0], ["M9", 167.90, 625.0], ["M9", 167.90, 631.0], ["M9", 178.70, 619.0],
  ["M9", 178.70, 625.0], ["M9", 178.70, 631.0], ["M9", 221.90, 619.0], ["M9", 221.90, 625.0],
  ["M9", 221.90, 631.0], ["M9", 275.90, 619.0], ["M9", 275.90, 625.0], ["M9", 275.90, 631.0],
  ["M9", 319.10, 619.0], ["M9", 319.10, 625.0], ["M9", 319.10, 631.0], ["M9", 329.90, 619.0],
  ["M9", 329.90, 625.0], ["M9", 329.90, 631.0], ["M9", 373.10, 619.0], ["M9", 373.10, 625.0],
  ["M9", 373.10, 631.0], ["M9", 427.10, 619.0], ["M9", 427.10, 625.0], ["M9", 427.10, 631.0],
  ["M9", 27.50, 669.0], ["M9", 27.50, 675.0], ["M9", 27.50, 681.0], ["M9", 70.70, 669.0],
  ["M9", 70.70, 675.0], ["M9", 70.70, 681.0], ["M9", 81.50, 669.0], ["M9", 81.50, 675.0],
  ["M9", 81.50, 681.0], ["M9", 124.70, 669.0], ["M9", 124.70, 675.0], ["M9", 124.70, 681.0],
  ["M9", 167.90, 669.0], ["M9", 167.90, 675.0], ["M9", 167.90, 681.0], ["M9", 178.70, 669.0],
  ["M9", 178.70, 675.0], ["M9", 178.70, 681.0], ["M9", 221.90, 669.0], ["M9", 221.90, 675.0],
  ["M9", 221.90, 681.0], ["M9", 275.90, 669.0], ["M9", 275.90, 675.0], ["M9", 275.90, 681.0],
  ["M9", 319.10, 669.0], ["M9", 319.10, 675.0], ["M9", 319.10, 681.0], ["M9", 329.90, 669.0],
  ["M9", 329.90, 675.0], ["M9", 329.90, 681.0], ["M9", 373.10, 669.0], ["M9", 373.10, 675.0],
  ["M9", 373.10, 681.0], ["M9", 427.10, 669.0], ["M9", 427.10, 675.0], ["M9", 427.10, 681.0],
]
sources.VSS = [
  ["M9", 45.90, 44.0], ["M9", 45.90, 50.0], ["M9", 45.90, 56.0], ["M9", 56.70, 44.0],
  ["M9", 56.70, 50.0], ["M9", 56.70, 56.0], ["M9", 99.90, 44.0], ["M9", 99.90, 50.0],
  ["M9", 99.90, 56.0], ["M9", 143.10, 44.0], ["M9", 143.10, 50.0], ["M9", 143.10, 56.0],
  ["M9", 153.90, 44.0], ["M9", 153.90, 50.0], ["M9", 153.90, 56.0], ["M9", 197.10, 44.0],
  ["M9", 197.10, 50.0], ["M9", 197.10, 56.0], ["M9", 251.10, 44.0], ["M9", 251.10, 50.0],
  ["M9", 251.10, 56.0], ["M9", 294.30, 44.0], ["M9", 294.30, 50.0], ["M9", 294.30, 56.0],
  ["M9", 305.10, 44.0], ["M9", 305.10, 50.0], ["M9", 305.10, 56.0], ["M9", 348.30, 44.0],
  ["M9", 348.30, 50.0], ["M9", 348.30, 56.0], ["M9", 402.30, 44.0], ["M9", 402.30, 50.0],
  ["M9", 402.30, 56.0], ["M9", 45.90, 94.0], ["M9", 45.90, 100.0], ["M9", 45.90, 106.0],
  ["M9", 56.70, 94.0], ["M9", 56.70, 100.0], ["M9", 56.70, 106.0], ["M9", 99.90, 94.0],
  ["M9", 99.90, 100.0], ["M9", 99.90, 106.0], ["M9", 143.10, 94.0], ["M9", 143.10, 100.0],
  ["M9", 143.10, 106.0], ["M9", 153.90, 94.0], ["M9", 153.90, 100.0], ["M9", 153.90, 106.0],
  ["M9", 197.10, 94.0], ["M9", 197.10, 100.0], ["M9", 197.10, 106.0], ["M9", 251.10, 94.0],
  ["M9", 251.10, 100.0], ["M9", 251.10, 106.0], ["M9", 294.30, 94.0], ["M9", 294.30, 100.0],
  ["M9", 294.30, 106.0], ["M9", 305.10, 94.0], ["M9", 305.10, 100.0], ["M9", 305.10, 106.0],
  ["M9", 348.30, 94.0], ["M9", 348.30, 100.0], ["M9", 348.30, 106.0], ["M9", 402.30, 94.0],
  ["M9", 402.30, 100.0], ["M9", 402.30, 106.0], ["M9", 45.90, 144.0], ["M9", 45.90, 150.0],
  ["M9", 45.90, 156.0], ["M9", 56.70, 144.0], ["M9", 56.70, 150.0], ["M9", 56.70, 156.0],
  ["M9", 99.90, 144.0], ["M9", 99.90, 150.0], ["M9", 99.90, 156.0], ["M9", 143.10, 144.0],
  ["M9", 143.10, 150.0], ["M9", 143.10, 156.0], ["M9", 153.90, 144.0], ["M9", 153.90, 150.0],
  ["M9", 153.90, 156.0], ["M9", 197.10, 144.0], ["M9", 197.10, 150.0], ["M9", 197.10, 156.0],
  ["M9", 251.10, 144.0], ["M9", 251.10, 150.0], ["M9", 251.10, 156.0], ["M9", 294.30, 144.0],
  ["M9", 294.30, 150.0], ["M9", 294.30, 156.0], ["M9", 305.10, 144.0], ["M9", 305.10, 150.0],
  ["M9", 305.10, 156.0], ["M9", 348.30, 144.0], ["M9", 348.30, 150.0], ["M9", 348.30, 156.0],
  ["M9", 402.30, 144.0], ["M9", 402.30, 150.0], ["M9", 402.30, 156.0], ["M9", 45.90, 194.0],
  ["M9", 45.90, 200.0], ["M9", 45.90, 206.0], ["M9", 56.70, 194.0], ["M9", 56.70, 200.0],
  ["M9", 56.70, 206.0], ["M9", 99.90, 194.0], ["M9", 99.90, 200.0], ["M9", 99.90, 206.0],
  ["M9", 143.10, 194.0], ["M9", 143.10, 200.0], ["M9", 143.10, 206.0], ["M9", 153.90, 194.0],
  ["M9", 153.90, 200.0], ["M9", 153.90, 206.0], ["M9", 197.10, 194.0], ["M9", 197.10, 200.0],
  ["M9", 197.10, 206.0], ["M9", 251.10, 194.0], ["M9", 251.10, 200.0], ["M9", 251.10, 206.0],
  ["M9", 294.30, 194.0], ["M9", 294.30, 200.0], ["M9", 294.30, 206.0], ["M9", 305.10, 194.0],
  ["M9", 305.10, 200.0], ["M9", 305.10, 206.0], ["M9", 348.30, 194.0], ["M9", 348.30, 200.0],
  ["M9", 348.30, 206.0], ["M9", 402.30, 194.0], ["M9", 402.30, 200.0], ["M9", 402.30, 206.0],
  ["M9", 45.90, 244.0], ["M9", 45.90, 250.0], ["M9", 45.90, 256.0], ["M9", 56.70, 244.0],
  ["M9", 56.70, 250.0], ["M9", 56.70, 256.0], ["M9", 99.90, 244.0], ["M9", 99.90, 250.0],
  ["M9", 99.90, 256.0], ["M9", 143.10, 244.0], ["M9", 143.10, 250.0], ["M9", 143.10, 256.0],
  ["M9", 153.90, 244.0], ["M9", 153.90, 250.0], ["M9", 153.90, 256.0], ["M9", 197.10, 244.0],
  ["M9", 197.10, 250.0], ["M9", 197.10, 256.0], ["M9", 251.10, 244.0], ["M9", 251.10, 250.0],
  ["M9", 251.10, 256.0], ["M9", 294.30, 244.0], ["M9", 294.30, 250.0], ["M9", 294.30, 256.0],
  ["M9", 305.10, 244.0], ["M9", 305.10, 250.0], ["M9", 305.10, 256.0], ["M9", 348.30, 244.0],
  ["M9", 348.30, 250.0], ["M9", 348.30, 256.0], ["M9", 402.30, 244.0], ["M9", 402.30, 250.0],
  ["M9", 402.30, 256.0], ["M9", 45.90, 294.0], ["M9", 45.90, 300.0], ["M9", 45.90, 306.0],
  ["M9", 56.70, 294.0], ["M9", 56.70, 300.0], ["M9", 56.70, 306.0], ["M9", 99.90, 294.0],
  ["M9", 99.90, 300.0], ["M9", 99.90, 306.0], ["M9", 143.10, 294.0], ["M9", 143.10, 300.0],
  ["M9", 143.10, 306.0], ["M9", 153.90, 294.0], ["M9", 153.90, 300.0], ["M9", 153.90, 306.0],
  ["M9", 197.10, 294.0], ["M9", 197.10, 300.0], ["M9", 197.10, 306.0], ["M9", 251.10, 294.0],
  ["M9", 251.10, 300.0], ["M9", 251.10, 306.0], ["M9", 294.30, 294.0], ["M9", 294.30, 300.0],
  ["M9", 294.30, 306.0], ["M9", 305.10, 294.0], ["M9", 305.10, 300.0], ["M9", 305.10, 306.0],
  ["M9", 348.30, 294.0], ["M9", 348.30, 300.0], ["M9", 348.30, 306.0], ["M9", 402.30, 294.0],
  ["M9", 402.30, 300.0], ["M9", 402.30, 306.0], ["M9", 45.90, 344.0], ["M9", 45.90, 350.0],
  ["M9", 45.90, 356.0], ["M9", 56.70, 344.0], ["M9", 56.70, 350.0], ["M9", 56.70, 356.0],
  ["M9", 99.90, 344.0], ["M9", 99.90, 350.0], ["M9", 99.90, 356.0], ["M9", 143.10, 344.0],
  ["M9", 143.10, 350.0], ["M9", 143.10, 356.0], ["M9", 153.90, 344.0], ["M9", 153.90, 350.0],
  ["M9", 153.90, 356.0], ["M9", 197.10, 344.0], ["M9", 197.10, 350.0], ["M9", 197.10, 356.0],
  ["M9", 251.10, 344.0], ["M9", 251.10, 350.0], ["M9", 251.10, 356.0], ["M9", 294.30, 344.0],
  ["M9", 294.30, 350.0], ["M9", 294.30, 356.0], ["M9", 305.10, 344.0], ["M9", 305.10, 350.0],
  ["M9", 305.10, 356.0], ["M9", 348.30, 344.0], ["M9", 348.30, 350.0], ["M9", 348.30, 356.0],
  ["M9", 402.30, 344.0], ["M9", 402.30, 350.0], ["M9", 402.30, 356.0], ["M9", 45.90, 394.0],
  ["M9", 45.90, 400.0], ["M9", 45.90, 406.0], ["M9", 56.70, 394.0], ["M9", 56.70, 400.0],
  ["M9", 56.70, 406.0], ["M9", 99.90, 394.0], ["M9", 99.90, 400.0], ["M9", 99.90, 406.0],
  ["M9", 143.10, 394.0], ["M9", 143.10, 400.0], ["M9", 143.10, 406.0], ["M9", 153.90, 394.0],
  ["M9", 153.90, 400.0], ["M9", 153.90, 406.0], ["M9", 197.10, 394.0], ["M9", 197.10, 400.0],
  ["M9", 197.10, 406.0], ["M9", 251.10, 394.0], ["M9", 251.10, 400.0], ["M9", 251.10, 406.0],
  ["M9", 294.30, 394.0], ["M9", 294.30, 400.0], ["M9", 294.30, 406.0], ["M9", 305.10, 394.0],
  ["M9", 305.10, 400.0], ["M9", 305.10, 406.0], ["M9", 348.30, 394.0], ["M9", 348.30, 400.0],
  ["M9", 348.30, 406.0], ["M9", 402.30, 394.0], ["M9", 402.30, 400.0], ["M9", 402.30, 406.0],
  ["M9", 45.90, 444.0], ["M9", 45.90, 450.0], ["M9", 45.90, 456.0], ["M9", 56.70, 444.0],
  ["M9", 56.70, 450.0], ["M9", 56.70, 456.0], ["M9", 99.90, 444.0], ["M9", 99.90, 450.0],
  ["M9", 99.90, 456.0], ["M9", 143.10, 444.0], ["M9", 143.10, 450.0], ["M9", 143.10, 456.0],
  ["M9", 153.90, 444.0], ["M9", 153.90, 450.0], ["M9", 153.90, 456.0], ["M9", 197.10, 444.0],
  ["M9", 197.10, 450.0], ["M9", 197.10, 456.0], ["M9", 251.10, 444.0], ["M9", 251.10, 450.0],
  ["M9", 251.10, 456.0], ["M9", 294.30, 444.0], ["M9", 294.30, 450.0], ["M9", 294.30, 456.0],
  ["M9", 305.10, 444.0], ["M9", 305.10, 450.0], ["M9", 305.10, 456.0], ["M9", 348.30, 444.0],
  ["M9", 348.30, 450.0], ["M9", 348.30, 456.0], ["M9", 402.30, 444.0], ["M9", 402.30, 450.0],
  ["M9", 402.30, 456.0], ["M9", 45.90, 494.0], ["M9", 45.90, 500.0], ["M9", 45.90, 506.0],
  ["M9", 56.70, 494.0], ["M9", 56.70, 500.0], ["M9", 56.70, 506.0], ["M9", 99.90, 494.0],
  ["M9", 99.90, 500.0], ["M9", 99.90, 506.0], ["M9", 143.10, 494.0], ["M9", 143.10, 500.0],
  ["M9", 143.10, 506.0], ["M9", 153.90, 494.0], ["M9", 153.90, 500.0], ["M9", 153.90, 506.0],
  ["M9", 197.10, 494.0], ["M9", 197.10, 500.0], ["M9", 197.10, 506.0], ["M9", 251.10, 494.0],
  ["M9", 251.10, 500.0], ["M9", 251.10, 506.0], ["M9", 294.30, 494.0], ["M9", 294.30, 500.0],
  ["M9", 294.30, 506.0], ["M9", 305.10, 494.0], ["M9", 305.10, 500.0], ["M9", 305.10, 506.0],
  ["M9", 348.30, 494.0], ["M9", 348.30, 500.0], ["M9", 348.30, 506.0], ["M9", 402.30, 494.0],
  ["M9", 402.30, 500.0], ["M9", 402.30, 506.0], ["M9", 45.90, 544.0], ["M9", 45.90, 550.0],
  ["M9", 45.90, 556.0], ["M9", 56.70, 544.0], ["M9", 56.70, 550.0], ["M9", 56.70, 556.0],
  ["M9", 99.90, 544.0], ["M9", 99.90, 550.0], ["M9", 99.90, 556.0], ["M9", 143.10, 544.0],
  ["M9", 143.10, 550.0], ["M9", 143.10, 556.0], ["M9", 153.90, 544.0], ["M9", 153.90, 550.0],
  ["M9", 153.90, 556.0], ["M9", 197.10, 544.0], ["M9", 197.10, 550.0], ["M9", 197.10, 556.0],
  ["M9", 251.10, 544.0], ["M9", 251.10, 550.0], ["M9", 251.10, 556.0], ["M9", 294.30, 544.0],
  ["M9", 294.30, 550.0], ["M9", 294.30, 556.0], ["M9", 305.10, 544.0], ["M9", 305.10, 550.0],
  ["M9", 305.10, 556.0], ["M9", 348.30, 544.0], ["M9", 348.30, 550.0], ["M9", 348.30, 556.0],
  ["M9", 402.30, 544.0], ["M9", 402.30, 550.0], ["M9", 402.30, 556.0], ["M9", 45.90, 594.0],
  ["M9", 45.90, 600.0], ["M9", 45.90, 606.0], ["M9", 56.70, 594.0], ["M9", 56.70, 600.0],
  ["M9", 56.70, 606.0], ["M9", 99.90, 594.0], ["M9", 99.90, 600.0], ["M9", 99.90, 606.0],
  ["M9", 143.10, 594.0], ["M9", 143.10, 600.0], ["M9", 143.10, 606.0], ["M9", 153.90, 594.0],
  ["M9", 153.90, 600.0], ["M9", 153.90, 606.0], ["M9", 197.10, 594.0], ["M9", 197.10, 600.0],
  ["M9", 197.10, 606.0], ["M9", 251.10, 594.0], ["M9", 251.10, 600.0], ["M9", 251.10, 606.0],
  ["M9", 294.30, 594.0], ["M9", 294.30, 600.0], ["M9", 294.30, 606.0], ["M9", 305.10, 594.0],
  ["M9", 305.10, 600.0], ["M9", 305.10, 606.0], ["M9", 348.30, 594.0], ["M9", 348.30, 600.0],
  ["M9", 348.30, 606.0], ["M9", 402.30, 594.0], ["M9", 402.30, 600.0], ["M9", 402.30, 606.0],
  ["M9", 45.90, 644.0], ["M9", 45.90, 650.0], ["M9", 45.90, 656.0], ["M9", 56.70, 644.0],
  ["M9", 56.70, 650.0], ["M9", 56.70, 656.0], ["M9", 99.90, 644.0], ["M9", 99.90, 650.0],
  ["M9", 99.90, 656.0], ["M9", 143.10, 644.0], ["M9", 143.10, 650.0], ["M9", 143.10, 656.0],
  ["M9", 153.90, 644.0], ["M9", 153.90, 650.0], ["M9", 153.90, 656.0], ["M9", 197.10, 644.0],
  ["M9", 197.10, 650.0], ["M9", 197.10, 656.0], ["M9", 251.10, 644.0], ["M9", 251.10, 650.0],
  ["M9", 251.10, 656.0], ["M9", 294.30, 644.0], ["M9", 294.30, 650.0], ["M9", 294.30, 656.0],
  ["M9", 305.10, 644.0], ["M9", 305.10, 650.0], ["M9", 305.10, 656.0], ["M9", 348.30, 644.0],
  ["M9", 348.30, 650.0], ["M9", 348.30, 656.0], ["M9", 402.30, 644.0], ["M9", 402.30, 650.0],
  ["M9", 402.30, 656.0],
]
