include = "signoff/wgu_top.limits.toml"
design = "design.json"
# Give each tool four times its time-out, because the unit is read flat (about 340,000 cells)
patience = 4

# make check-rtl-stitch sets final_db to the database before the scan stitch, for the rtl item alone
[vars]
final_db = "build/topflow/final.odb"

[files]
synth = "build/wgu_top/synth.v"
odb = "$final_db"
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

# Bumps, written by flow/top/bump_sources.py (make top-bumps): each rail on its own 50 um grid with
# 16 um pads, both rails in the same rows and VSS offset by 25 um in x. Each pad feeds the M9
# straps under it at three points.
sources.VDD = [
  ["M9", 21.50, 19.0], ["M9", 21.50, 25.0], ["M9", 21.50, 31.0], ["M9", 26.90, 19.0],
  ["M9", 26.90, 25.0], ["M9", 26.90, 31.0], ["M9", 70.10, 19.0], ["M9", 70.10, 25.0],
  ["M9", 70.10, 31.0], ["M9", 75.50, 19.0], ["M9", 75.50, 25.0], ["M9", 75.50, 31.0],
  ["M9", 80.90, 19.0], ["M9", 80.90, 25.0], ["M9", 80.90, 31.0], ["M9", 118.70, 19.0],
  ["M9", 118.70, 25.0], ["M9", 118.70, 31.0], ["M9", 124.10, 19.0], ["M9", 124.10, 25.0],
  ["M9", 124.10, 31.0], ["M9", 129.50, 19.0], ["M9", 129.50, 25.0], ["M9", 129.50, 31.0],
  ["M9", 172.70, 19.0], ["M9", 172.70, 25.0], ["M9", 172.70, 31.0], ["M9", 178.10, 19.0],
  ["M9", 178.10, 25.0], ["M9", 178.10, 31.0], ["M9", 221.30, 19.0], ["M9", 221.30, 25.0],
  ["M9", 221.30, 31.0], ["M9", 226.70, 19.0], ["M9", 226.70, 25.0], ["M9", 226.70, 31.0],
  ["M9", 232.10, 19.0], ["M9", 232.10, 25.0], ["M9", 232.10, 31.0], ["M9", 269.90, 19.0],
  ["M9", 269.90, 25.0], ["M9", 269.90, 31.0], ["M9", 275.30, 19.0], ["M9", 275.30, 25.0],
  ["M9", 275.30, 31.0], ["M9", 280.70, 19.0], ["M9", 280.70, 25.0], ["M9", 280.70, 31.0],
  ["M9", 318.50, 19.0], ["M9", 318.50, 25.0], ["M9", 318.50, 31.0], ["M9", 323.90, 19.0],
  ["M9", 323.90, 25.0], ["M9", 323.90, 31.0], ["M9", 329.30, 19.0], ["M9", 329.30, 25.0],
  ["M9", 329.30, 31.0], ["M9", 372.50, 19.0], ["M9", 372.50, 25.0], ["M9", 372.50, 31.0],
  ["M9", 377.90, 19.0], ["M9", 377.90, 25.0], ["M9", 377.90, 31.0], ["M9", 421.10, 19.0],
  ["M9", 421.10, 25.0], ["M9", 421.10, 31.0], ["M9", 426.50, 19.0], ["M9", 426.50, 25.0],
  ["M9", 426.50, 31.0], ["M9", 431.90, 19.0], ["M9", 431.90, 25.0], ["M9", 431.90, 31.0],
  ["M9", 21.50, 69.0], ["M9", 21.50, 75.0], ["M9", 21.50, 81.0], ["M9", 26.90, 69.0],
  ["M9", 26.90, 75.0], ["M9", 26.90, 81.0], ["M9", 70.10, 69.0], ["M9", 70.10, 75.0],
  ["M9", 70.10, 81.0], ["M9", 75.50, 69.0], ["M9", 75.50, 75.0], ["M9", 75.50, 81.0],
  ["M9", 80.90, 69.0], ["M9", 80.90, 75.0], ["M9", 80.90, 81.0], ["M9", 118.70, 69.0],
  ["M9", 118.70, 75.0], ["M9", 118.70, 81.0], ["M9", 124.10, 69.0], ["M9", 124.10, 75.0],
  ["M9", 124.10, 81.0], ["M9", 129.50, 69.0], ["M9", 129.50, 75.0], ["M9", 129.50, 81.0],
  ["M9", 172.70, 69.0], ["M9", 172.70, 75.0], ["M9", 172.70, 81.0], ["M9", 178.10, 69.0],
  ["M9", 178.10, 75.0], ["M9", 178.10, 81.0], ["M9", 221.30, 69.0], ["M9", 221.30, 75.0],
  ["M9", 221.30, 81.0], ["M9", 226.70, 69.0], ["M9", 226.70, 75.0], ["M9", 226.70, 81.0],
  ["M9", 232.10, 69.0], ["M9", 232.10, 75.0], ["M9", 232.10, 81.0], ["M9", 269.90, 69.0],
  ["M9", 269.90, 75.0], ["M9", 269.90, 81.0], ["M9", 275.30, 69.0], ["M9", 275.30, 75.0],
  ["M9", 275.30, 81.0], ["M9", 280.70, 69.0], ["M9", 280.70, 75.0], ["M9", 280.70, 81.0],
  ["M9", 318.50, 69.0], ["M9", 318.50, 75.0], ["M9", 318.50, 81.0], ["M9", 323.90, 69.0],
  ["M9", 323.90, 75.0], ["M9", 323.90, 81.0], ["M9", 329.30, 69.0], ["M9", 329.30, 75.0],
  ["M9", 329.30, 81.0], ["M9", 372.50, 69.0], ["M9", 372.50, 75.0], ["M9", 372.50, 81.0],
  ["M9", 377.90, 69.0], ["M9", 377.90, 75.0], ["M9", 377.90, 81.0], ["M9", 421.10, 69.0],
  ["M9", 421.10, 75.0], ["M9", 421.10, 81.0], ["M9", 426.50, 69.0], ["M9", 426.50, 75.0],
  ["M9", 426.50, 81.0], ["M9", 431.90, 69.0], ["M9", 431.90, 75.0], ["M9", 431.90, 81.0],
  ["M9", 21.50, 119.0], ["M9", 21.50, 125.0], ["M9", 21.50, 131.0], ["M9", 26.90, 119.0],
  ["M9", 26.90, 125.0], ["M9", 26.90, 131.0], ["M9", 70.10, 119.0], ["M9", 70.10, 125.0],
  ["M9", 70.10, 131.0], ["M9", 75.50, 119.0], ["M9", 75.50, 125.0], ["M9", 75.50, 131.0],
  ["M9", 80.90, 119.0], ["M9", 80.90, 125.0], ["M9", 80.90, 131.0], ["M9", 118.70, 119.0],
  ["M9", 118.70, 125.0], ["M9", 118.70, 131.0], ["M9", 124.10, 119.0], ["M9", 124.10, 125.0],
  ["M9", 124.10, 131.0], ["M9", 129.50, 119.0], ["M9", 129.50, 125.0], ["M9", 129.50, 131.0],
  ["M9", 172.70, 119.0], ["M9", 172.70, 125.0], ["M9", 172.70, 131.0], ["M9", 178.10, 119.0],
  ["M9", 178.10, 125.0], ["M9", 178.10, 131.0], ["M9", 221.30, 119.0], ["M9", 221.30, 125.0],
  ["M9", 221.30, 131.0], ["M9", 226.70, 119.0], ["M9", 226.70, 125.0], ["M9", 226.70, 131.0],
  ["M9", 232.10, 119.0], ["M9", 232.10, 125.0], ["M9", 232.10, 131.0], ["M9", 269.90, 119.0],
  ["M9", 269.90, 125.0], ["M9", 269.90, 131.0], ["M9", 275.30, 119.0], ["M9", 275.30, 125.0],
  ["M9", 275.30, 131.0], ["M9", 280.70, 119.0], ["M9", 280.70, 125.0], ["M9", 280.70, 131.0],
  ["M9", 318.50, 119.0], ["M9", 318.50, 125.0], ["M9", 318.50, 131.0], ["M9", 323.90, 119.0],
  ["M9", 323.90, 125.0], ["M9", 323.90, 131.0], ["M9", 329.30, 119.0], ["M9", 329.30, 125.0],
  ["M9", 329.30, 131.0], ["M9", 372.50, 119.0], ["M9", 372.50, 125.0], ["M9", 372.50, 131.0],
  ["M9", 377.90, 119.0], ["M9", 377.90, 125.0], ["M9", 377.90, 131.0], ["M9", 421.10, 119.0],
  ["M9", 421.10, 125.0], ["M9", 421.10, 131.0], ["M9", 426.50, 119.0], ["M9", 426.50, 125.0],
  ["M9", 426.50, 131.0], ["M9", 431.90, 119.0], ["M9", 431.90, 125.0], ["M9", 431.90, 131.0],
  ["M9", 21.50, 169.0], ["M9", 21.50, 175.0], ["M9", 21.50, 181.0], ["M9", 26.90, 169.0],
  ["M9", 26.90, 175.0], ["M9", 26.90, 181.0], ["M9", 70.10, 169.0], ["M9", 70.10, 175.0],
  ["M9", 70.10, 181.0], ["M9", 75.50, 169.0], ["M9", 75.50, 175.0], ["M9", 75.50, 181.0],
  ["M9", 80.90, 169.0], ["M9", 80.90, 175.0], ["M9", 80.90, 181.0], ["M9", 118.70, 169.0],
  ["M9", 118.70, 175.0], ["M9", 118.70, 181.0], ["M9", 124.10, 169.0], ["M9", 124.10, 175.0],
  ["M9", 124.10, 181.0], ["M9", 129.50, 169.0], ["M9", 129.50, 175.0], ["M9", 129.50, 181.0],
  ["M9", 172.70, 169.0], ["M9", 172.70, 175.0], ["M9", 172.70, 181.0], ["M9", 178.10, 169.0],
  ["M9", 178.10, 175.0], ["M9", 178.10, 181.0], ["M9", 221.30, 169.0], ["M9", 221.30, 175.0],
  ["M9", 221.30, 181.0], ["M9", 226.70, 169.0], ["M9", 226.70, 175.0], ["M9", 226.70, 181.0],
  ["M9", 232.10, 169.0], ["M9", 232.10, 175.0], ["M9", 232.10, 181.0], ["M9", 269.90, 169.0],
  ["M9", 269.90, 175.0], ["M9", 269.90, 181.0], ["M9", 275.30, 169.0], ["M9", 275.30, 175.0],
  ["M9", 275.30, 181.0], ["M9", 280.70, 169.0], ["M9", 280.70, 175.0], ["M9", 280.70, 181.0],
  ["M9", 318.50, 169.0], ["M9", 318.50, 175.0], ["M9", 318.50, 181.0], ["M9", 323.90, 169.0],
  ["M9", 323.90, 175.0], ["M9", 323.90, 181.0], ["M9", 329.30, 169.0], ["M9", 329.30, 175.0],
  ["M9", 329.30, 181.0], ["M9", 372.50, 169.0], ["M9", 372.50, 175.0], ["M9", 372.50, 181.0],
  ["M9", 377.90, 169.0], ["M9", 377.90, 175.0], ["M9", 377.90, 181.0], ["M9", 421.10, 169.0],
  ["M9", 421.10, 175.0], ["M9", 421.10, 181.0], ["M9", 426.50, 169.0], ["M9", 426.50, 175.0],
  ["M9", 426.50, 181.0], ["M9", 431.90, 169.0], ["M9", 431.90, 175.0], ["M9", 431.90, 181.0],
  ["M9", 21.50, 219.0], ["M9", 21.50, 225.0], ["M9", 21.50, 231.0], ["M9", 26.90, 219.0],
  ["M9", 26.90, 225.0], ["M9", 26.90, 231.0], ["M9", 70.10, 219.0], ["M9", 70.10, 225.0],
  ["M9", 70.10, 231.0], ["M9", 75.50, 219.0], ["M9", 75.50, 225.0], ["M9", 75.50, 231.0],
  ["M9", 80.90, 219.0], ["M9", 80.90, 225.0], ["M9", 80.90, 231.0], ["M9", 118.70, 219.0],
  ["M9", 118.70, 225.0], ["M9", 118.70, 231.0], ["M9", 124.10, 219.0], ["M9", 124.10, 225.0],
  ["M9", 124.10, 231.0], ["M9", 129.50, 219.0], ["M9", 129.50, 225.0], ["M9", 129.50, 231.0],
  ["M9", 172.70, 219.0], ["M9", 172.70, 225.0], ["M9", 172.70, 231.0], ["M9", 178.10, 219.0],
  ["M9", 178.10, 225.0], ["M9", 178.10, 231.0], ["M9", 221.30, 219.0], ["M9", 221.30, 225.0],
  ["M9", 221.30, 231.0], ["M9", 226.70, 219.0], ["M9", 226.70, 225.0], ["M9", 226.70, 231.0],
  ["M9", 232.10, 219.0], ["M9", 232.10, 225.0], ["M9", 232.10, 231.0], ["M9", 269.90, 219.0],
  ["M9", 269.90, 225.0], ["M9", 269.90, 231.0], ["M9", 275.30, 219.0], ["M9", 275.30, 225.0],
  ["M9", 275.30, 231.0], ["M9", 280.70, 219.0], ["M9", 280.70, 225.0], ["M9", 280.70, 231.0],
  ["M9", 318.50, 219.0], ["M9", 318.50, 225.0], ["M9", 318.50, 231.0], ["M9", 323.90, 219.0],
  ["M9", 323.90, 225.0], ["M9", 323.90, 231.0], ["M9", 329.30, 219.0], ["M9", 329.30, 225.0],
  ["M9", 329.30, 231.0], ["M9", 372.50, 219.0], ["M9", 372.50, 225.0], ["M9", 372.50, 231.0],
  ["M9", 377.90, 219.0], ["M9", 377.90, 225.0], ["M9", 377.90, 231.0], ["M9", 421.10, 219.0],
  ["M9", 421.10, 225.0], ["M9", 421.10, 231.0], ["M9", 426.50, 219.0], ["M9", 426.50, 225.0],
  ["M9", 426.50, 231.0], ["M9", 431.90, 219.0], ["M9", 431.90, 225.0], ["M9", 431.90, 231.0],
  ["M9", 21.50, 269.0], ["M9", 21.50, 275.0], ["M9", 21.50, 281.0], ["M9", 26.90, 269.0],
  ["M9", 26.90, 275.0], ["M9", 26.90, 281.0], ["M9", 70.10, 269.0], ["M9", 70.10, 275.0],
  ["M9", 70.10, 281.0], ["M9", 75.50, 269.0], ["M9", 75.50, 275.0], ["M9", 75.50, 281.0],
  ["M9", 80.90, 269.0], ["M9", 80.90, 275.0], ["M9", 80.90, 281.0], ["M9", 118.70, 269.0],
  ["M9", 118.70, 275.0], ["M9", 118.70, 281.0], ["M9", 124.10, 269.0], ["M9", 124.10, 275.0],
  ["M9", 124.10, 281.0], ["M9", 129.50, 269.0], ["M9", 129.50, 275.0], ["M9", 129.50, 281.0],
  ["M9", 172.70, 269.0], ["M9", 172.70, 275.0], ["M9", 172.70, 281.0], ["M9", 178.10, 269.0],
  ["M9", 178.10, 275.0], ["M9", 178.10, 281.0], ["M9", 221.30, 269.0], ["M9", 221.30, 275.0],
  ["M9", 221.30, 281.0], ["M9", 226.70, 269.0], ["M9", 226.70, 275.0], ["M9", 226.70, 281.0],
  ["M9", 232.10, 269.0], ["M9", 232.10, 275.0], ["M9", 232.10, 281.0], ["M9", 269.90, 269.0],
  ["M9", 269.90, 275.0], ["M9", 269.90, 281.0], ["M9", 275.30, 269.0], ["M9", 275.30, 275.0],
  ["M9", 275.30, 281.0], ["M9", 280.70, 269.0], ["M9", 280.70, 275.0], ["M9", 280.70, 281.0],
  ["M9", 318.50, 269.0], ["M9", 318.50, 275.0], ["M9", 318.50, 281.0], ["M9", 323.90, 269.0],
  ["M9", 323.90, 275.0], ["M9", 323.90, 281.0], ["M9", 329.30, 269.0], ["M9", 329.30, 275.0],
  ["M9", 329.30, 281.0], ["M9", 372.50, 269.0], ["M9", 372.50, 275.0], ["M9", 372.50, 281.0],
  ["M9", 377.90, 269.0], ["M9", 377.90, 275.0], ["M9", 377.90, 281.0], ["M9", 421.10, 269.0],
  ["M9", 421.10, 275.0], ["M9", 421.10, 281.0], ["M9", 426.50, 269.0], ["M9", 426.50, 275.0],
  ["M9", 426.50, 281.0], ["M9", 431.90, 269.0], ["M9", 431.90, 275.0], ["M9", 431.90, 281.0],
  ["M9", 21.50, 319.0], ["M9", 21.50, 325.0], ["M9", 21.50, 331.0], ["M9", 26.90, 319.0],
  ["M9", 26.90, 325.0], ["M9", 26.90, 331.0], ["M9", 70.10, 319.0], ["M9", 70.10, 325.0],
  ["M9", 70.10, 331.0], ["M9", 75.50, 319.0], ["M9", 75.50, 325.0], ["M9", 75.50, 331.0],
  ["M9", 80.90, 319.0], ["M9", 80.90, 325.0], ["M9", 80.90, 331.0], ["M9", 118.70, 319.0],
  ["M9", 118.70, 325.0], ["M9", 118.70, 331.0], ["M9", 124.10, 319.0], ["M9", 124.10, 325.0],
  ["M9", 124.10, 331.0], ["M9", 129.50, 319.0], ["M9", 129.50, 325.0], ["M9", 129.50, 331.0],
  ["M9", 172.70, 319.0], ["M9", 172.70, 325.0], ["M9", 172.70, 331.0], ["M9", 178.10, 319.0],
  ["M9", 178.10, 325.0], ["M9", 178.10, 331.0], ["M9", 221.30, 319.0], ["M9", 221.30, 325.0],
  ["M9", 221.30, 331.0], ["M9", 226.70, 319.0], ["M9", 226.70, 325.0], ["M9", 226.70, 331.0],
  ["M9", 232.10, 319.0], ["M9", 232.10, 325.0], ["M9", 232.10, 331.0], ["M9", 269.90, 319.0],
  ["M9", 269.90, 325.0], ["M9", 269.90, 331.0], ["M9", 275.30, 319.0], ["M9", 275.30, 325.0],
  ["M9", 275.30, 331.0], ["M9", 280.70, 319.0], ["M9", 280.70, 325.0], ["M9", 280.70, 331.0],
  ["M9", 318.50, 319.0], ["M9", 318.50, 325.0], ["M9", 318.50, 331.0], ["M9", 323.90, 319.0],
  ["M9", 323.90, 325.0], ["M9", 323.90, 331.0], ["M9", 329.30, 319.0], ["M9", 329.30, 325.0],
  ["M9", 329.30, 331.0], ["M9", 372.50, 319.0], ["M9", 372.50, 325.0], ["M9", 372.50, 331.0],
  ["M9", 377.90, 319.0], ["M9", 377.90, 325.0], ["M9", 377.90, 331.0], ["M9", 421.10, 319.0],
  ["M9", 421.10, 325.0], ["M9", 421.10, 331.0], ["M9", 426.50, 319.0], ["M9", 426.50, 325.0],
  ["M9", 426.50, 331.0], ["M9", 431.90, 319.0], ["M9", 431.90, 325.0], ["M9", 431.90, 331.0],
  ["M9", 21.50, 369.0], ["M9", 21.50, 375.0], ["M9", 21.50, 381.0], ["M9", 26.90, 369.0],
  ["M9", 26.90, 375.0], ["M9", 26.90, 381.0], ["M9", 70.10, 369.0], ["M9", 70.10, 375.0],
  ["M9", 70.10, 381.0], ["M9", 75.50, 369.0], ["M9", 75.50, 375.0], ["M9", 75.50, 381.0],
  ["M9", 80.90, 369.0], ["M9", 80.90, 375.0], ["M9", 80.90, 381.0], ["M9", 118.70, 369.0],
  ["M9", 118.70, 375.0], ["M9", 118.70, 381.0], ["M9", 124.10, 369.0], ["M9", 124.10, 375.0],
  ["M9", 124.10, 381.0], ["M9", 129.50, 369.0], ["M9", 129.50, 375.0], ["M9", 129.50, 381.0],
  ["M9", 172.70, 369.0], ["M9", 172.70, 375.0], ["M9", 172.70, 381.0], ["M9", 178.10, 369.0],
  ["M9", 178.10, 375.0], ["M9", 178.10, 381.0], ["M9", 221.30, 369.0], ["M9", 221.30, 375.0],
  ["M9", 221.30, 381.0], ["M9", 226.70, 369.0], ["M9", 226.70, 375.0], ["M9", 226.70, 381.0],
  ["M9", 232.10, 369.0], ["M9", 232.10, 375.0], ["M9", 232.10, 381.0], ["M9", 269.90, 369.0],
  ["M9", 269.90, 375.0], ["M9", 269.90, 381.0], ["M9", 275.30, 369.0], ["M9", 275.30, 375.0],
  ["M9", 275.30, 381.0], ["M9", 280.70, 369.0], ["M9", 280.70, 375.0], ["M9", 280.70, 381.0],
  ["M9", 318.50, 369.0], ["M9", 318.50, 375.0], ["M9", 318.50, 381.0], ["M9", 323.90, 369.0],
  ["M9", 323.90, 375.0], ["M9", 323.90, 381.0], ["M9", 329.30, 369.0], ["M9", 329.30, 375.0],
  ["M9", 329.30, 381.0], ["M9", 372.50, 369.0], ["M9", 372.50, 375.0], ["M9", 372.50, 381.0],
  ["M9", 377.90, 369.0], ["M9", 377.90, 375.0], ["M9", 377.90, 381.0], ["M9", 421.10, 369.0],
  ["M9", 421.10, 375.0], ["M9", 421.10, 381.0], ["M9", 426.50, 369.0], ["M9", 426.50, 375.0],
  ["M9", 426.50, 381.0], ["M9", 431.90, 369.0], ["M9", 431.90, 375.0], ["M9", 431.90, 381.0],
  ["M9", 21.50, 419.0], ["M9", 21.50, 425.0], ["M9", 21.50, 431.0], ["M9", 26.90, 419.0],
  ["M9", 26.90, 425.0], ["M9", 26.90, 431.0], ["M9", 70.10, 419.0], ["M9", 70.10, 425.0],
  ["M9", 70.10, 431.0], ["M9", 75.50, 419.0], ["M9", 75.50, 425.0], ["M9", 75.50, 431.0],
  ["M9", 80.90, 419.0], ["M9", 80.90, 425.0], ["M9", 80.90, 431.0], ["M9", 118.70, 419.0],
  ["M9", 118.70, 425.0], ["M9", 118.70, 431.0], ["M9", 124.10, 419.0], ["M9", 124.10, 425.0],
  ["M9", 124.10, 431.0], ["M9", 129.50, 419.0], ["M9", 129.50, 425.0], ["M9", 129.50, 431.0],
  ["M9", 172.70, 419.0], ["M9", 172.70, 425.0], ["M9", 172.70, 431.0], ["M9", 178.10, 419.0],
  ["M9", 178.10, 425.0], ["M9", 178.10, 431.0], ["M9", 221.30, 419.0], ["M9", 221.30, 425.0],
  ["M9", 221.30, 431.0], ["M9", 226.70, 419.0], ["M9", 226.70, 425.0], ["M9", 226.70, 431.0],
  ["M9", 232.10, 419.0], ["M9", 232.10, 425.0], ["M9", 232.10, 431.0], ["M9", 269.90, 419.0],
  ["M9", 269.90, 425.0], ["M9", 269.90, 431.0], ["M9", 275.30, 419.0], ["M9", 275.30, 425.0],
  ["M9", 275.30, 431.0], ["M9", 280.70, 419.0], ["M9", 280.70, 425.0], ["M9", 280.70, 431.0],
  ["M9", 318.50, 419.0], ["M9", 318.50, 425.0], ["M9", 318.50, 431.0], ["M9", 323.90, 419.0],
  ["M9", 323.90, 425.0], ["M9", 323.90, 431.0], ["M9", 329.30, 419.0], ["M9", 329.30, 425.0],
  ["M9", 329.30, 431.0], ["M9", 372.50, 419.0], ["M9", 372.50, 425.0], ["M9", 372.50, 431.0],
  ["M9", 377.90, 419.0], ["M9", 377.90, 425.0], ["M9", 377.90, 431.0], ["M9", 421.10, 419.0],
  ["M9", 421.10, 425.0], ["M9", 421.10, 431.0], ["M9", 426.50, 419.0], ["M9", 426.50, 425.0],
  ["M9", 426.50, 431.0], ["M9", 431.90, 419.0], ["M9", 431.90, 425.0], ["M9", 431.90, 431.0],
  ["M9", 21.50, 469.0], ["M9", 21.50, 475.0], ["M9", 21.50, 481.0], ["M9", 26.90, 469.0],
  ["M9", 26.90, 475.0], ["M9", 26.90, 481.0], ["M9", 70.10, 469.0], ["M9", 70.10, 475.0],
  ["M9", 70.10, 481.0], ["M9", 75.50, 469.0], ["M9", 75.50, 475.0], ["M9", 75.50, 481.0],
  ["M9", 80.90, 469.0], ["M9", 80.90, 475.0], ["M9", 80.90, 481.0], ["M9", 118.70, 469.0],
  ["M9", 118.70, 475.0], ["M9", 118.70, 481.0], ["M9", 124.10, 469.0], ["M9", 124.10, 475.0],
  ["M9", 124.10, 481.0], ["M9", 129.50, 469.0], ["M9", 129.50, 475.0], ["M9", 129.50, 481.0],
  ["M9", 172.70, 469.0], ["M9", 172.70, 475.0], ["M9", 172.70, 481.0], ["M9", 178.10, 469.0],
  ["M9", 178.10, 475.0], ["M9", 178.10, 481.0], ["M9", 221.30, 469.0], ["M9", 221.30, 475.0],
  ["M9", 221.30, 481.0], ["M9", 226.70, 469.0], ["M9", 226.70, 475.0], ["M9", 226.70, 481.0],
  ["M9", 232.10, 469.0], ["M9", 232.10, 475.0], ["M9", 232.10, 481.0], ["M9", 269.90, 469.0],
  ["M9", 269.90, 475.0], ["M9", 269.90, 481.0], ["M9", 275.30, 469.0], ["M9", 275.30, 475.0],
  ["M9", 275.30, 481.0], ["M9", 280.70, 469.0], ["M9", 280.70, 475.0], ["M9", 280.70, 481.0],
  ["M9", 318.50, 469.0], ["M9", 318.50, 475.0], ["M9", 318.50, 481.0], ["M9", 323.90, 469.0],
  ["M9", 323.90, 475.0], ["M9", 323.90, 481.0], ["M9", 329.30, 469.0], ["M9", 329.30, 475.0],
  ["M9", 329.30, 481.0], ["M9", 372.50, 469.0], ["M9", 372.50, 475.0], ["M9", 372.50, 481.0],
  ["M9", 377.90, 469.0], ["M9", 377.90, 475.0], ["M9", 377.90, 481.0], ["M9", 421.10, 469.0],
  ["M9", 421.10, 475.0], ["M9", 421.10, 481.0], ["M9", 426.50, 469.0], ["M9", 426.50, 475.0],
  ["M9", 426.50, 481.0], ["M9", 431.90, 469.0], ["M9", 431.90, 475.0], ["M9", 431.90, 481.0],
  ["M9", 21.50, 519.0], ["M9", 21.50, 525.0], ["M9", 21.50, 531.0], ["M9", 26.90, 519.0],
  ["M9", 26.90, 525.0], ["M9", 26.90, 531.0], ["M9", 70.10, 519.0], ["M9", 70.10, 525.0],
  ["M9", 70.10, 531.0], ["M9", 75.50, 519.0], ["M9", 75.50, 525.0], ["M9", 75.50, 531.0],
  ["M9", 80.90, 519.0], ["M9", 80.90, 525.0], ["M9", 80.90, 531.0], ["M9", 118.70, 519.0],
  ["M9", 118.70, 525.0], ["M9", 118.70, 531.0], ["M9", 124.10, 519.0], ["M9", 124.10, 525.0],
  ["M9", 124.10, 531.0], ["M9", 129.50, 519.0], ["M9", 129.50, 525.0], ["M9", 129.50, 531.0],
  ["M9", 172.70, 519.0], ["M9", 172.70, 525.0], ["M9", 172.70, 531.0], ["M9", 178.10, 519.0],
  ["M9", 178.10, 525.0], ["M9", 178.10, 531.0], ["M9", 221.30, 519.0], ["M9", 221.30, 525.0],
  ["M9", 221.30, 531.0], ["M9", 226.70, 519.0], ["M9", 226.70, 525.0], ["M9", 226.70, 531.0],
  ["M9", 232.10, 519.0], ["M9", 232.10, 525.0], ["M9", 232.10, 531.0], ["M9", 269.90, 519.0],
  ["M9", 269.90, 525.0], ["M9", 269.90, 531.0], ["M9", 275.30, 519.0], ["M9", 275.30, 525.0],
  ["M9", 275.30, 531.0], ["M9", 280.70, 519.0], ["M9", 280.70, 525.0], ["M9", 280.70, 531.0],
  ["M9", 318.50, 519.0], ["M9", 318.50, 525.0], ["M9", 318.50, 531.0], ["M9", 323.90, 519.0],
  ["M9", 323.90, 525.0], ["M9", 323.90, 531.0], ["M9", 329.30, 519.0], ["M9", 329.30, 525.0],
  ["M9", 329.30, 531.0], ["M9", 372.50, 519.0], ["M9", 372.50, 525.0], ["M9", 372.50, 531.0],
  ["M9", 377.90, 519.0], ["M9", 377.90, 525.0], ["M9", 377.90, 531.0], ["M9", 421.10, 519.0],
  ["M9", 421.10, 525.0], ["M9", 421.10, 531.0], ["M9", 426.50, 519.0], ["M9", 426.50, 525.0],
  ["M9", 426.50, 531.0], ["M9", 431.90, 519.0], ["M9", 431.90, 525.0], ["M9", 431.90, 531.0],
  ["M9", 21.50, 569.0], ["M9", 21.50, 575.0], ["M9", 21.50, 581.0], ["M9", 26.90, 569.0],
  ["M9", 26.90, 575.0], ["M9", 26.90, 581.0], ["M9", 70.10, 569.0], ["M9", 70.10, 575.0],
  ["M9", 70.10, 581.0], ["M9", 75.50, 569.0], ["M9", 75.50, 575.0], ["M9", 75.50, 581.0],
  ["M9", 80.90, 569.0], ["M9", 80.90, 575.0], ["M9", 80.90, 581.0], ["M9", 118.70, 569.0],
  ["M9", 118.70, 575.0], ["M9", 118.70, 581.0], ["M9", 124.10, 569.0], ["M9", 124.10, 575.0],
  ["M9", 124.10, 581.0], ["M9", 129.50, 569.0], ["M9", 129.50, 575.0], ["M9", 129.50, 581.0],
  ["M9", 172.70, 569.0], ["M9", 172.70, 575.0], ["M9", 172.70, 581.0], ["M9", 178.10, 569.0],
  ["M9", 178.10, 575.0], ["M9", 178.10, 581.0], ["M9", 221.30, 569.0], ["M9", 221.30, 575.0],
  ["M9", 221.30, 581.0], ["M9", 226.70, 569.0], ["M9", 226.70, 575.0], ["M9", 226.70, 581.0],
  ["M9", 232.10, 569.0], ["M9", 232.10, 575.0], ["M9", 232.10, 581.0], ["M9", 269.90, 569.0],
  ["M9", 269.90, 575.0], ["M9", 269.90, 581.0], ["M9", 275.30, 569.0], ["M9", 275.30, 575.0],
  ["M9", 275.30, 581.0], ["M9", 280.70, 569.0], ["M9", 280.70, 575.0], ["M9", 280.70, 581.0],
  ["M9", 318.50, 569.0], ["M9", 318.50, 575.0], ["M9", 318.50, 581.0], ["M9", 323.90, 569.0],
  ["M9", 323.90, 575.0], ["M9", 323.90, 581.0], ["M9", 329.30, 569.0], ["M9", 329.30, 575.0],
  ["M9", 329.30, 581.0], ["M9", 372.50, 569.0], ["M9", 372.50, 575.0], ["M9", 372.50, 581.0],
  ["M9", 377.90, 569.0], ["M9", 377.90, 575.0], ["M9", 377.90, 581.0], ["M9", 421.10, 569.0],
  ["M9", 421.10, 575.0], ["M9", 421.10, 581.0], ["M9", 426.50, 569.0], ["M9", 426.50, 575.0],
  ["M9", 426.50, 581.0], ["M9", 431.90, 569.0], ["M9", 431.90, 575.0], ["M9", 431.90, 581.0],
  ["M9", 21.50, 619.0], ["M9", 21.50, 625.0], ["M9", 21.50, 631.0], ["M9", 26.90, 619.0],
  ["M9", 26.90, 625.0], ["M9", 26.90, 631.0], ["M9", 70.10, 619.0], ["M9", 70.10, 625.0],
  ["M9", 70.10, 631.0], ["M9", 75.50, 619.0], ["M9", 75.50, 625.0], ["M9", 75.50, 631.0],
  ["M9", 80.90, 619.0], ["M9", 80.90, 625.0], ["M9", 80.90, 631.0], ["M9", 118.70, 619.0],
  ["M9", 118.70, 625.0], ["M9", 118.70, 631.0], ["M9", 124.10, 619.0], ["M9", 124.10, 625.0],
  ["M9", 124.10, 631.0], ["M9", 129.50, 619.0], ["M9", 129.50, 625.0], ["M9", 129.50, 631.0],
  ["M9", 172.70, 619.0], ["M9", 172.70, 625.0], ["M9", 172.70, 631.0], ["M9", 178.10, 619.0],
  ["M9", 178.10, 625.0], ["M9", 178.10, 631.0], ["M9", 221.30, 619.0], ["M9", 221.30, 625.0],
  ["M9", 221.30, 631.0], ["M9", 226.70, 619.0], ["M9", 226.70, 625.0], ["M9", 226.70, 631.0],
  ["M9", 232.10, 619.0], ["M9", 232.10, 625.0], ["M9", 232.10, 631.0], ["M9", 269.90, 619.0],
  ["M9", 269.90, 625.0], ["M9", 269.90, 631.0], ["M9", 275.30, 619.0], ["M9", 275.30, 625.0],
  ["M9", 275.30, 631.0], ["M9", 280.70, 619.0], ["M9", 280.70, 625.0], ["M9", 280.70, 631.0],
  ["M9", 318.50, 619.0], ["M9", 318.50, 625.0], ["M9", 318.50, 631.0], ["M9", 323.90, 619.0],
  ["M9", 323.90, 625.0], ["M9", 323.90, 631.0], ["M9", 329.30, 619.0], ["M9", 329.30, 625.0],
  ["M9", 329.30, 631.0], ["M9", 372.50, 619.0], ["M9", 372.50, 625.0], ["M9", 372.50, 631.0],
  ["M9", 377.90, 619.0], ["M9", 377.90, 625.0], ["M9", 377.90, 631.0], ["M9", 421.10, 619.0],
  ["M9", 421.10, 625.0], ["M9", 421.10, 631.0], ["M9", 426.50, 619.0], ["M9", 426.50, 625.0],
  ["M9", 426.50, 631.0], ["M9", 431.90, 619.0], ["M9", 431.90, 625.0], ["M9", 431.90, 631.0],
  ["M9", 21.50, 669.0], ["M9", 21.50, 675.0], ["M9", 21.50, 681.0], ["M9", 26.90, 669.0],
  ["M9", 26.90, 675.0], ["M9", 26.90, 681.0], ["M9", 70.10, 669.0], ["M9", 70.10, 675.0],
  ["M9", 70.10, 681.0], ["M9", 75.50, 669.0], ["M9", 75.50, 675.0], ["M9", 75.50, 681.0],
  ["M9", 80.90, 669.0], ["M9", 80.90, 675.0], ["M9", 80.90, 681.0], ["M9", 118.70, 669.0],
  ["M9", 118.70, 675.0], ["M9", 118.70, 681.0], ["M9", 124.10, 669.0], ["M9", 124.10, 675.0],
  ["M9", 124.10, 681.0], ["M9", 129.50, 669.0], ["M9", 129.50, 675.0], ["M9", 129.50, 681.0],
  ["M9", 172.70, 669.0], ["M9", 172.70, 675.0], ["M9", 172.70, 681.0], ["M9", 178.10, 669.0],
  ["M9", 178.10, 675.0], ["M9", 178.10, 681.0], ["M9", 221.30, 669.0], ["M9", 221.30, 675.0],
  ["M9", 221.30, 681.0], ["M9", 226.70, 669.0], ["M9", 226.70, 675.0], ["M9", 226.70, 681.0],
  ["M9", 232.10, 669.0], ["M9", 232.10, 675.0], ["M9", 232.10, 681.0], ["M9", 269.90, 669.0],
  ["M9", 269.90, 675.0], ["M9", 269.90, 681.0], ["M9", 275.30, 669.0], ["M9", 275.30, 675.0],
  ["M9", 275.30, 681.0], ["M9", 280.70, 669.0], ["M9", 280.70, 675.0], ["M9", 280.70, 681.0],
  ["M9", 318.50, 669.0], ["M9", 318.50, 675.0], ["M9", 318.50, 681.0], ["M9", 323.90, 669.0],
  ["M9", 323.90, 675.0], ["M9", 323.90, 681.0], ["M9", 329.30, 669.0], ["M9", 329.30, 675.0],
  ["M9", 329.30, 681.0], ["M9", 372.50, 669.0], ["M9", 372.50, 675.0], ["M9", 372.50, 681.0],
  ["M9", 377.90, 669.0], ["M9", 377.90, 675.0], ["M9", 377.90, 681.0], ["M9", 421.10, 669.0],
  ["M9", 421.10, 675.0], ["M9", 421.10, 681.0], ["M9", 426.50, 669.0], ["M9", 426.50, 675.0],
  ["M9", 426.50, 681.0], ["M9", 431.90, 669.0], ["M9", 431.90, 675.0], ["M9", 431.90, 681.0],
]
sources.VSS = [
  ["M9", 45.90, 19.0], ["M9", 45.90, 25.0], ["M9", 45.90, 31.0], ["M9", 51.30, 19.0],
  ["M9", 51.30, 25.0], ["M9", 51.30, 31.0], ["M9", 56.70, 19.0], ["M9", 56.70, 25.0],
  ["M9", 56.70, 31.0], ["M9", 94.50, 19.0], ["M9", 94.50, 25.0], ["M9", 94.50, 31.0],
  ["M9", 99.90, 19.0], ["M9", 99.90, 25.0], ["M9", 99.90, 31.0], ["M9", 105.30, 19.0],
  ["M9", 105.30, 25.0], ["M9", 105.30, 31.0], ["M9", 143.10, 19.0], ["M9", 143.10, 25.0],
  ["M9", 143.10, 31.0], ["M9", 148.50, 19.0], ["M9", 148.50, 25.0], ["M9", 148.50, 31.0],
  ["M9", 153.90, 19.0], ["M9", 153.90, 25.0], ["M9", 153.90, 31.0], ["M9", 197.10, 19.0],
  ["M9", 197.10, 25.0], ["M9", 197.10, 31.0], ["M9", 202.50, 19.0], ["M9", 202.50, 25.0],
  ["M9", 202.50, 31.0], ["M9", 245.70, 19.0], ["M9", 245.70, 25.0], ["M9", 245.70, 31.0],
  ["M9", 251.10, 19.0], ["M9", 251.10, 25.0], ["M9", 251.10, 31.0], ["M9", 256.50, 19.0],
  ["M9", 256.50, 25.0], ["M9", 256.50, 31.0], ["M9", 294.30, 19.0], ["M9", 294.30, 25.0],
  ["M9", 294.30, 31.0], ["M9", 299.70, 19.0], ["M9", 299.70, 25.0], ["M9", 299.70, 31.0],
  ["M9", 305.10, 19.0], ["M9", 305.10, 25.0], ["M9", 305.10, 31.0], ["M9", 342.90, 19.0],
  ["M9", 342.90, 25.0], ["M9", 342.90, 31.0], ["M9", 348.30, 19.0], ["M9", 348.30, 25.0],
  ["M9", 348.30, 31.0], ["M9", 353.70, 19.0], ["M9", 353.70, 25.0], ["M9", 353.70, 31.0],
  ["M9", 396.90, 19.0], ["M9", 396.90, 25.0], ["M9", 396.90, 31.0], ["M9", 402.30, 19.0],
  ["M9", 402.30, 25.0], ["M9", 402.30, 31.0], ["M9", 45.90, 69.0], ["M9", 45.90, 75.0],
  ["M9", 45.90, 81.0], ["M9", 51.30, 69.0], ["M9", 51.30, 75.0], ["M9", 51.30, 81.0],
  ["M9", 56.70, 69.0], ["M9", 56.70, 75.0], ["M9", 56.70, 81.0], ["M9", 94.50, 69.0],
  ["M9", 94.50, 75.0], ["M9", 94.50, 81.0], ["M9", 99.90, 69.0], ["M9", 99.90, 75.0],
  ["M9", 99.90, 81.0], ["M9", 105.30, 69.0], ["M9", 105.30, 75.0], ["M9", 105.30, 81.0],
  ["M9", 143.10, 69.0], ["M9", 143.10, 75.0], ["M9", 143.10, 81.0], ["M9", 148.50, 69.0],
  ["M9", 148.50, 75.0], ["M9", 148.50, 81.0], ["M9", 153.90, 69.0], ["M9", 153.90, 75.0],
  ["M9", 153.90, 81.0], ["M9", 197.10, 69.0], ["M9", 197.10, 75.0], ["M9", 197.10, 81.0],
  ["M9", 202.50, 69.0], ["M9", 202.50, 75.0], ["M9", 202.50, 81.0], ["M9", 245.70, 69.0],
  ["M9", 245.70, 75.0], ["M9", 245.70, 81.0], ["M9", 251.10, 69.0], ["M9", 251.10, 75.0],
  ["M9", 251.10, 81.0], ["M9", 256.50, 69.0], ["M9", 256.50, 75.0], ["M9", 256.50, 81.0],
  ["M9", 294.30, 69.0], ["M9", 294.30, 75.0], ["M9", 294.30, 81.0], ["M9", 299.70, 69.0],
  ["M9", 299.70, 75.0], ["M9", 299.70, 81.0], ["M9", 305.10, 69.0], ["M9", 305.10, 75.0],
  ["M9", 305.10, 81.0], ["M9", 342.90, 69.0], ["M9", 342.90, 75.0], ["M9", 342.90, 81.0],
  ["M9", 348.30, 69.0], ["M9", 348.30, 75.0], ["M9", 348.30, 81.0], ["M9", 353.70, 69.0],
  ["M9", 353.70, 75.0], ["M9", 353.70, 81.0], ["M9", 396.90, 69.0], ["M9", 396.90, 75.0],
  ["M9", 396.90, 81.0], ["M9", 402.30, 69.0], ["M9", 402.30, 75.0], ["M9", 402.30, 81.0],
  ["M9", 45.90, 119.0], ["M9", 45.90, 125.0], ["M9", 45.90, 131.0], ["M9", 51.30, 119.0],
  ["M9", 51.30, 125.0], ["M9", 51.30, 131.0], ["M9", 56.70, 119.0], ["M9", 56.70, 125.0],
  ["M9", 56.70, 131.0], ["M9", 94.50, 119.0], ["M9", 94.50, 125.0], ["M9", 94.50, 131.0],
  ["M9", 99.90, 119.0], ["M9", 99.90, 125.0], ["M9", 99.90, 131.0], ["M9", 105.30, 119.0],
  ["M9", 105.30, 125.0], ["M9", 105.30, 131.0], ["M9", 143.10, 119.0], ["M9", 143.10, 125.0],
  ["M9", 143.10, 131.0], ["M9", 148.50, 119.0], ["M9", 148.50, 125.0], ["M9", 148.50, 131.0],
  ["M9", 153.90, 119.0], ["M9", 153.90, 125.0], ["M9", 153.90, 131.0], ["M9", 197.10, 119.0],
  ["M9", 197.10, 125.0], ["M9", 197.10, 131.0], ["M9", 202.50, 119.0], ["M9", 202.50, 125.0],
  ["M9", 202.50, 131.0], ["M9", 245.70, 119.0], ["M9", 245.70, 125.0], ["M9", 245.70, 131.0],
  ["M9", 251.10, 119.0], ["M9", 251.10, 125.0], ["M9", 251.10, 131.0], ["M9", 256.50, 119.0],
  ["M9", 256.50, 125.0], ["M9", 256.50, 131.0], ["M9", 294.30, 119.0], ["M9", 294.30, 125.0],
  ["M9", 294.30, 131.0], ["M9", 299.70, 119.0], ["M9", 299.70, 125.0], ["M9", 299.70, 131.0],
  ["M9", 305.10, 119.0], ["M9", 305.10, 125.0], ["M9", 305.10, 131.0], ["M9", 342.90, 119.0],
  ["M9", 342.90, 125.0], ["M9", 342.90, 131.0], ["M9", 348.30, 119.0], ["M9", 348.30, 125.0],
  ["M9", 348.30, 131.0], ["M9", 353.70, 119.0], ["M9", 353.70, 125.0], ["M9", 353.70, 131.0],
  ["M9", 396.90, 119.0], ["M9", 396.90, 125.0], ["M9", 396.90, 131.0], ["M9", 402.30, 119.0],
  ["M9", 402.30, 125.0], ["M9", 402.30, 131.0], ["M9", 45.90, 169.0], ["M9", 45.90, 175.0],
  ["M9", 45.90, 181.0], ["M9", 51.30, 169.0], ["M9", 51.30, 175.0], ["M9", 51.30, 181.0],
  ["M9", 56.70, 169.0], ["M9", 56.70, 175.0], ["M9", 56.70, 181.0], ["M9", 94.50, 169.0],
  ["M9", 94.50, 175.0], ["M9", 94.50, 181.0], ["M9", 99.90, 169.0], ["M9", 99.90, 175.0],
  ["M9", 99.90, 181.0], ["M9", 105.30, 169.0], ["M9", 105.30, 175.0], ["M9", 105.30, 181.0],
  ["M9", 143.10, 169.0], ["M9", 143.10, 175.0], ["M9", 143.10, 181.0], ["M9", 148.50, 169.0],
  ["M9", 148.50, 175.0], ["M9", 148.50, 181.0], ["M9", 153.90, 169.0], ["M9", 153.90, 175.0],
  ["M9", 153.90, 181.0], ["M9", 197.10, 169.0], ["M9", 197.10, 175.0], ["M9", 197.10, 181.0],
  ["M9", 202.50, 169.0], ["M9", 202.50, 175.0], ["M9", 202.50, 181.0], ["M9", 245.70, 169.0],
  ["M9", 245.70, 175.0], ["M9", 245.70, 181.0], ["M9", 251.10, 169.0], ["M9", 251.10, 175.0],
  ["M9", 251.10, 181.0], ["M9", 256.50, 169.0], ["M9", 256.50, 175.0], ["M9", 256.50, 181.0],
  ["M9", 294.30, 169.0], ["M9", 294.30, 175.0], ["M9", 294.30, 181.0], ["M9", 299.70, 169.0],
  ["M9", 299.70, 175.0], ["M9", 299.70, 181.0], ["M9", 305.10, 169.0], ["M9", 305.10, 175.0],
  ["M9", 305.10, 181.0], ["M9", 342.90, 169.0], ["M9", 342.90, 175.0], ["M9", 342.90, 181.0],
  ["M9", 348.30, 169.0], ["M9", 348.30, 175.0], ["M9", 348.30, 181.0], ["M9", 353.70, 169.0],
  ["M9", 353.70, 175.0], ["M9", 353.70, 181.0], ["M9", 396.90, 169.0], ["M9", 396.90, 175.0],
  ["M9", 396.90, 181.0], ["M9", 402.30, 169.0], ["M9", 402.30, 175.0], ["M9", 402.30, 181.0],
  ["M9", 45.90, 219.0], ["M9", 45.90, 225.0], ["M9", 45.90, 231.0], ["M9", 51.30, 219.0],
  ["M9", 51.30, 225.0], ["M9", 51.30, 231.0], ["M9", 56.70, 219.0], ["M9", 56.70, 225.0],
  ["M9", 56.70, 231.0], ["M9", 94.50, 219.0], ["M9", 94.50, 225.0], ["M9", 94.50, 231.0],
  ["M9", 99.90, 219.0], ["M9", 99.90, 225.0], ["M9", 99.90, 231.0], ["M9", 105.30, 219.0],
  ["M9", 105.30, 225.0], ["M9", 105.30, 231.0], ["M9", 143.10, 219.0], ["M9", 143.10, 225.0],
  ["M9", 143.10, 231.0], ["M9", 148.50, 219.0], ["M9", 148.50, 225.0], ["M9", 148.50, 231.0],
  ["M9", 153.90, 219.0], ["M9", 153.90, 225.0], ["M9", 153.90, 231.0], ["M9", 197.10, 219.0],
  ["M9", 197.10, 225.0], ["M9", 197.10, 231.0], ["M9", 202.50, 219.0], ["M9", 202.50, 225.0],
  ["M9", 202.50, 231.0], ["M9", 245.70, 219.0], ["M9", 245.70, 225.0], ["M9", 245.70, 231.0],
  ["M9", 251.10, 219.0], ["M9", 251.10, 225.0], ["M9", 251.10, 231.0], ["M9", 256.50, 219.0],
  ["M9", 256.50, 225.0], ["M9", 256.50, 231.0], ["M9", 294.30, 219.0], ["M9", 294.30, 225.0],
  ["M9", 294.30, 231.0], ["M9", 299.70, 219.0], ["M9", 299.70, 225.0], ["M9", 299.70, 231.0],
  ["M9", 305.10, 219.0], ["M9", 305.10, 225.0], ["M9", 305.10, 231.0], ["M9", 342.90, 219.0],
  ["M9", 342.90, 225.0], ["M9", 342.90, 231.0], ["M9", 348.30, 219.0], ["M9", 348.30, 225.0],
  ["M9", 348.30, 231.0], ["M9", 353.70, 219.0], ["M9", 353.70, 225.0], ["M9", 353.70, 231.0],
  ["M9", 396.90, 219.0], ["M9", 396.90, 225.0], ["M9", 396.90, 231.0], ["M9", 402.30, 219.0],
  ["M9", 402.30, 225.0], ["M9", 402.30, 231.0], ["M9", 45.90, 269.0], ["M9", 45.90, 275.0],
  ["M9", 45.90, 281.0], ["M9", 51.30, 269.0], ["M9", 51.30, 275.0], ["M9", 51.30, 281.0],
  ["M9", 56.70, 269.0], ["M9", 56.70, 275.0], ["M9", 56.70, 281.0], ["M9", 94.50, 269.0],
  ["M9", 94.50, 275.0], ["M9", 94.50, 281.0], ["M9", 99.90, 269.0], ["M9", 99.90, 275.0],
  ["M9", 99.90, 281.0], ["M9", 105.30, 269.0], ["M9", 105.30, 275.0], ["M9", 105.30, 281.0],
  ["M9", 143.10, 269.0], ["M9", 143.10, 275.0], ["M9", 143.10, 281.0], ["M9", 148.50, 269.0],
  ["M9", 148.50, 275.0], ["M9", 148.50, 281.0], ["M9", 153.90, 269.0], ["M9", 153.90, 275.0],
  ["M9", 153.90, 281.0], ["M9", 197.10, 269.0], ["M9", 197.10, 275.0], ["M9", 197.10, 281.0],
  ["M9", 202.50, 269.0], ["M9", 202.50, 275.0], ["M9", 202.50, 281.0], ["M9", 245.70, 269.0],
  ["M9", 245.70, 275.0], ["M9", 245.70, 281.0], ["M9", 251.10, 269.0], ["M9", 251.10, 275.0],
  ["M9", 251.10, 281.0], ["M9", 256.50, 269.0], ["M9", 256.50, 275.0], ["M9", 256.50, 281.0],
  ["M9", 294.30, 269.0], ["M9", 294.30, 275.0], ["M9", 294.30, 281.0], ["M9", 299.70, 269.0],
  ["M9", 299.70, 275.0], ["M9", 299.70, 281.0], ["M9", 305.10, 269.0], ["M9", 305.10, 275.0],
  ["M9", 305.10, 281.0], ["M9", 342.90, 269.0], ["M9", 342.90, 275.0], ["M9", 342.90, 281.0],
  ["M9", 348.30, 269.0], ["M9", 348.30, 275.0], ["M9", 348.30, 281.0], ["M9", 353.70, 269.0],
  ["M9", 353.70, 275.0], ["M9", 353.70, 281.0], ["M9", 396.90, 269.0], ["M9", 396.90, 275.0],
  ["M9", 396.90, 281.0], ["M9", 402.30, 269.0], ["M9", 402.30, 275.0], ["M9", 402.30, 281.0],
  ["M9", 45.90, 319.0], ["M9", 45.90, 325.0], ["M9", 45.90, 331.0], ["M9", 51.30, 319.0],
  ["M9", 51.30, 325.0], ["M9", 51.30, 331.0], ["M9", 56.70, 319.0], ["M9", 56.70, 325.0],
  ["M9", 56.70, 331.0], ["M9", 94.50, 319.0], ["M9", 94.50, 325.0], ["M9", 94.50, 331.0],
  ["M9", 99.90, 319.0], ["M9", 99.90, 325.0], ["M9", 99.90, 331.0], ["M9", 105.30, 319.0],
  ["M9", 105.30, 325.0], ["M9", 105.30, 331.0], ["M9", 143.10, 319.0], ["M9", 143.10, 325.0],
  ["M9", 143.10, 331.0], ["M9", 148.50, 319.0], ["M9", 148.50, 325.0], ["M9", 148.50, 331.0],
  ["M9", 153.90, 319.0], ["M9", 153.90, 325.0], ["M9", 153.90, 331.0], ["M9", 197.10, 319.0],
  ["M9", 197.10, 325.0], ["M9", 197.10, 331.0], ["M9", 202.50, 319.0], ["M9", 202.50, 325.0],
  ["M9", 202.50, 331.0], ["M9", 245.70, 319.0], ["M9", 245.70, 325.0], ["M9", 245.70, 331.0],
  ["M9", 251.10, 319.0], ["M9", 251.10, 325.0], ["M9", 251.10, 331.0], ["M9", 256.50, 319.0],
  ["M9", 256.50, 325.0], ["M9", 256.50, 331.0], ["M9", 294.30, 319.0], ["M9", 294.30, 325.0],
  ["M9", 294.30, 331.0], ["M9", 299.70, 319.0], ["M9", 299.70, 325.0], ["M9", 299.70, 331.0],
  ["M9", 305.10, 319.0], ["M9", 305.10, 325.0], ["M9", 305.10, 331.0], ["M9", 342.90, 319.0],
  ["M9", 342.90, 325.0], ["M9", 342.90, 331.0], ["M9", 348.30, 319.0], ["M9", 348.30, 325.0],
  ["M9", 348.30, 331.0], ["M9", 353.70, 319.0], ["M9", 353.70, 325.0], ["M9", 353.70, 331.0],
  ["M9", 396.90, 319.0], ["M9", 396.90, 325.0], ["M9", 396.90, 331.0], ["M9", 402.30, 319.0],
  ["M9", 402.30, 325.0], ["M9", 402.30, 331.0], ["M9", 45.90, 369.0], ["M9", 45.90, 375.0],
  ["M9", 45.90, 381.0], ["M9", 51.30, 369.0], ["M9", 51.30, 375.0], ["M9", 51.30, 381.0],
  ["M9", 56.70, 369.0], ["M9", 56.70, 375.0], ["M9", 56.70, 381.0], ["M9", 94.50, 369.0],
  ["M9", 94.50, 375.0], ["M9", 94.50, 381.0], ["M9", 99.90, 369.0], ["M9", 99.90, 375.0],
  ["M9", 99.90, 381.0], ["M9", 105.30, 369.0], ["M9", 105.30, 375.0], ["M9", 105.30, 381.0],
  ["M9", 143.10, 369.0], ["M9", 143.10, 375.0], ["M9", 143.10, 381.0], ["M9", 148.50, 369.0],
  ["M9", 148.50, 375.0], ["M9", 148.50, 381.0], ["M9", 153.90, 369.0], ["M9", 153.90, 375.0],
  ["M9", 153.90, 381.0], ["M9", 197.10, 369.0], ["M9", 197.10, 375.0], ["M9", 197.10, 381.0],
  ["M9", 202.50, 369.0], ["M9", 202.50, 375.0], ["M9", 202.50, 381.0], ["M9", 245.70, 369.0],
  ["M9", 245.70, 375.0], ["M9", 245.70, 381.0], ["M9", 251.10, 369.0], ["M9", 251.10, 375.0],
  ["M9", 251.10, 381.0], ["M9", 256.50, 369.0], ["M9", 256.50, 375.0], ["M9", 256.50, 381.0],
  ["M9", 294.30, 369.0], ["M9", 294.30, 375.0], ["M9", 294.30, 381.0], ["M9", 299.70, 369.0],
  ["M9", 299.70, 375.0], ["M9", 299.70, 381.0], ["M9", 305.10, 369.0], ["M9", 305.10, 375.0],
  ["M9", 305.10, 381.0], ["M9", 342.90, 369.0], ["M9", 342.90, 375.0], ["M9", 342.90, 381.0],
  ["M9", 348.30, 369.0], ["M9", 348.30, 375.0], ["M9", 348.30, 381.0], ["M9", 353.70, 369.0],
  ["M9", 353.70, 375.0], ["M9", 353.70, 381.0], ["M9", 396.90, 369.0], ["M9", 396.90, 375.0],
  ["M9", 396.90, 381.0], ["M9", 402.30, 369.0], ["M9", 402.30, 375.0], ["M9", 402.30, 381.0],
  ["M9", 45.90, 419.0], ["M9", 45.90, 425.0], ["M9", 45.90, 431.0], ["M9", 51.30, 419.0],
  ["M9", 51.30, 425.0], ["M9", 51.30, 431.0], ["M9", 56.70, 419.0], ["M9", 56.70, 425.0],
  ["M9", 56.70, 431.0], ["M9", 94.50, 419.0], ["M9", 94.50, 425.0], ["M9", 94.50, 431.0],
  ["M9", 99.90, 419.0], ["M9", 99.90, 425.0], ["M9", 99.90, 431.0], ["M9", 105.30, 419.0],
  ["M9", 105.30, 425.0], ["M9", 105.30, 431.0], ["M9", 143.10, 419.0], ["M9", 143.10, 425.0],
  ["M9", 143.10, 431.0], ["M9", 148.50, 419.0], ["M9", 148.50, 425.0], ["M9", 148.50, 431.0],
  ["M9", 153.90, 419.0], ["M9", 153.90, 425.0], ["M9", 153.90, 431.0], ["M9", 197.10, 419.0],
  ["M9", 197.10, 425.0], ["M9", 197.10, 431.0], ["M9", 202.50, 419.0], ["M9", 202.50, 425.0],
  ["M9", 202.50, 431.0], ["M9", 245.70, 419.0], ["M9", 245.70, 425.0], ["M9", 245.70, 431.0],
  ["M9", 251.10, 419.0], ["M9", 251.10, 425.0], ["M9", 251.10, 431.0], ["M9", 256.50, 419.0],
  ["M9", 256.50, 425.0], ["M9", 256.50, 431.0], ["M9", 294.30, 419.0], ["M9", 294.30, 425.0],
  ["M9", 294.30, 431.0], ["M9", 299.70, 419.0], ["M9", 299.70, 425.0], ["M9", 299.70, 431.0],
  ["M9", 305.10, 419.0], ["M9", 305.10, 425.0], ["M9", 305.10, 431.0], ["M9", 342.90, 419.0],
  ["M9", 342.90, 425.0], ["M9", 342.90, 431.0], ["M9", 348.30, 419.0], ["M9", 348.30, 425.0],
  ["M9", 348.30, 431.0], ["M9", 353.70, 419.0], ["M9", 353.70, 425.0], ["M9", 353.70, 431.0],
  ["M9", 396.90, 419.0], ["M9", 396.90, 425.0], ["M9", 396.90, 431.0], ["M9", 402.30, 419.0],
  ["M9", 402.30, 425.0], ["M9", 402.30, 431.0], ["M9", 45.90, 469.0], ["M9", 45.90, 475.0],
  ["M9", 45.90, 481.0], ["M9", 51.30, 469.0], ["M9", 51.30, 475.0], ["M9", 51.30, 481.0],
  ["M9", 56.70, 469.0], ["M9", 56.70, 475.0], ["M9", 56.70, 481.0], ["M9", 94.50, 469.0],
  ["M9", 94.50, 475.0], ["M9", 94.50, 481.0], ["M9", 99.90, 469.0], ["M9", 99.90, 475.0],
  ["M9", 99.90, 481.0], ["M9", 105.30, 469.0], ["M9", 105.30, 475.0], ["M9", 105.30, 481.0],
  ["M9", 143.10, 469.0], ["M9", 143.10, 475.0], ["M9", 143.10, 481.0], ["M9", 148.50, 469.0],
  ["M9", 148.50, 475.0], ["M9", 148.50, 481.0], ["M9", 153.90, 469.0], ["M9", 153.90, 475.0],
  ["M9", 153.90, 481.0], ["M9", 197.10, 469.0], ["M9", 197.10, 475.0], ["M9", 197.10, 481.0],
  ["M9", 202.50, 469.0], ["M9", 202.50, 475.0], ["M9", 202.50, 481.0], ["M9", 245.70, 469.0],
  ["M9", 245.70, 475.0], ["M9", 245.70, 481.0], ["M9", 251.10, 469.0], ["M9", 251.10, 475.0],
  ["M9", 251.10, 481.0], ["M9", 256.50, 469.0], ["M9", 256.50, 475.0], ["M9", 256.50, 481.0],
  ["M9", 294.30, 469.0], ["M9", 294.30, 475.0], ["M9", 294.30, 481.0], ["M9", 299.70, 469.0],
  ["M9", 299.70, 475.0], ["M9", 299.70, 481.0], ["M9", 305.10, 469.0], ["M9", 305.10, 475.0],
  ["M9", 305.10, 481.0], ["M9", 342.90, 469.0], ["M9", 342.90, 475.0], ["M9", 342.90, 481.0],
  ["M9", 348.30, 469.0], ["M9", 348.30, 475.0], ["M9", 348.30, 481.0], ["M9", 353.70, 469.0],
  ["M9", 353.70, 475.0], ["M9", 353.70, 481.0], ["M9", 396.90, 469.0], ["M9", 396.90, 475.0],
  ["M9", 396.90, 481.0], ["M9", 402.30, 469.0], ["M9", 402.30, 475.0], ["M9", 402.30, 481.0],
  ["M9", 45.90, 519.0], ["M9", 45.90, 525.0], ["M9", 45.90, 531.0], ["M9", 51.30, 519.0],
  ["M9", 51.30, 525.0], ["M9", 51.30, 531.0], ["M9", 56.70, 519.0], ["M9", 56.70, 525.0],
  ["M9", 56.70, 531.0], ["M9", 94.50, 519.0], ["M9", 94.50, 525.0], ["M9", 94.50, 531.0],
  ["M9", 99.90, 519.0], ["M9", 99.90, 525.0], ["M9", 99.90, 531.0], ["M9", 105.30, 519.0],
  ["M9", 105.30, 525.0], ["M9", 105.30, 531.0], ["M9", 143.10, 519.0], ["M9", 143.10, 525.0],
  ["M9", 143.10, 531.0], ["M9", 148.50, 519.0], ["M9", 148.50, 525.0], ["M9", 148.50, 531.0],
  ["M9", 153.90, 519.0], ["M9", 153.90, 525.0], ["M9", 153.90, 531.0], ["M9", 197.10, 519.0],
  ["M9", 197.10, 525.0], ["M9", 197.10, 531.0], ["M9", 202.50, 519.0], ["M9", 202.50, 525.0],
  ["M9", 202.50, 531.0], ["M9", 245.70, 519.0], ["M9", 245.70, 525.0], ["M9", 245.70, 531.0],
  ["M9", 251.10, 519.0], ["M9", 251.10, 525.0], ["M9", 251.10, 531.0], ["M9", 256.50, 519.0],
  ["M9", 256.50, 525.0], ["M9", 256.50, 531.0], ["M9", 294.30, 519.0], ["M9", 294.30, 525.0],
  ["M9", 294.30, 531.0], ["M9", 299.70, 519.0], ["M9", 299.70, 525.0], ["M9", 299.70, 531.0],
  ["M9", 305.10, 519.0], ["M9", 305.10, 525.0], ["M9", 305.10, 531.0], ["M9", 342.90, 519.0],
  ["M9", 342.90, 525.0], ["M9", 342.90, 531.0], ["M9", 348.30, 519.0], ["M9", 348.30, 525.0],
  ["M9", 348.30, 531.0], ["M9", 353.70, 519.0], ["M9", 353.70, 525.0], ["M9", 353.70, 531.0],
  ["M9", 396.90, 519.0], ["M9", 396.90, 525.0], ["M9", 396.90, 531.0], ["M9", 402.30, 519.0],
  ["M9", 402.30, 525.0], ["M9", 402.30, 531.0], ["M9", 45.90, 569.0], ["M9", 45.90, 575.0],
  ["M9", 45.90, 581.0], ["M9", 51.30, 569.0], ["M9", 51.30, 575.0], ["M9", 51.30, 581.0],
  ["M9", 56.70, 569.0], ["M9", 56.70, 575.0], ["M9", 56.70, 581.0], ["M9", 94.50, 569.0],
  ["M9", 94.50, 575.0], ["M9", 94.50, 581.0], ["M9", 99.90, 569.0], ["M9", 99.90, 575.0],
  ["M9", 99.90, 581.0], ["M9", 105.30, 569.0], ["M9", 105.30, 575.0], ["M9", 105.30, 581.0],
  ["M9", 143.10, 569.0], ["M9", 143.10, 575.0], ["M9", 143.10, 581.0], ["M9", 148.50, 569.0],
  ["M9", 148.50, 575.0], ["M9", 148.50, 581.0], ["M9", 153.90, 569.0], ["M9", 153.90, 575.0],
  ["M9", 153.90, 581.0], ["M9", 197.10, 569.0], ["M9", 197.10, 575.0], ["M9", 197.10, 581.0],
  ["M9", 202.50, 569.0], ["M9", 202.50, 575.0], ["M9", 202.50, 581.0], ["M9", 245.70, 569.0],
  ["M9", 245.70, 575.0], ["M9", 245.70, 581.0], ["M9", 251.10, 569.0], ["M9", 251.10, 575.0],
  ["M9", 251.10, 581.0], ["M9", 256.50, 569.0], ["M9", 256.50, 575.0], ["M9", 256.50, 581.0],
  ["M9", 294.30, 569.0], ["M9", 294.30, 575.0], ["M9", 294.30, 581.0], ["M9", 299.70, 569.0],
  ["M9", 299.70, 575.0], ["M9", 299.70, 581.0], ["M9", 305.10, 569.0], ["M9", 305.10, 575.0],
  ["M9", 305.10, 581.0], ["M9", 342.90, 569.0], ["M9", 342.90, 575.0], ["M9", 342.90, 581.0],
  ["M9", 348.30, 569.0], ["M9", 348.30, 575.0], ["M9", 348.30, 581.0], ["M9", 353.70, 569.0],
  ["M9", 353.70, 575.0], ["M9", 353.70, 581.0], ["M9", 396.90, 569.0], ["M9", 396.90, 575.0],
  ["M9", 396.90, 581.0], ["M9", 402.30, 569.0], ["M9", 402.30, 575.0], ["M9", 402.30, 581.0],
  ["M9", 45.90, 619.0], ["M9", 45.90, 625.0], ["M9", 45.90, 631.0], ["M9", 51.30, 619.0],
  ["M9", 51.30, 625.0], ["M9", 51.30, 631.0], ["M9", 56.70, 619.0], ["M9", 56.70, 625.0],
  ["M9", 56.70, 631.0], ["M9", 94.50, 619.0], ["M9", 94.50, 625.0], ["M9", 94.50, 631.0],
  ["M9", 99.90, 619.0], ["M9", 99.90, 625.0], ["M9", 99.90, 631.0], ["M9", 105.30, 619.0],
  ["M9", 105.30, 625.0], ["M9", 105.30, 631.0], ["M9", 143.10, 619.0], ["M9", 143.10, 625.0],
  ["M9", 143.10, 631.0], ["M9", 148.50, 619.0], ["M9", 148.50, 625.0], ["M9", 148.50, 631.0],
  ["M9", 153.90, 619.0], ["M9", 153.90, 625.0], ["M9", 153.90, 631.0], ["M9", 197.10, 619.0],
  ["M9", 197.10, 625.0], ["M9", 197.10, 631.0], ["M9", 202.50, 619.0], ["M9", 202.50, 625.0],
  ["M9", 202.50, 631.0], ["M9", 245.70, 619.0], ["M9", 245.70, 625.0], ["M9", 245.70, 631.0],
  ["M9", 251.10, 619.0], ["M9", 251.10, 625.0], ["M9", 251.10, 631.0], ["M9", 256.50, 619.0],
  ["M9", 256.50, 625.0], ["M9", 256.50, 631.0], ["M9", 294.30, 619.0], ["M9", 294.30, 625.0],
  ["M9", 294.30, 631.0], ["M9", 299.70, 619.0], ["M9", 299.70, 625.0], ["M9", 299.70, 631.0],
  ["M9", 305.10, 619.0], ["M9", 305.10, 625.0], ["M9", 305.10, 631.0], ["M9", 342.90, 619.0],
  ["M9", 342.90, 625.0], ["M9", 342.90, 631.0], ["M9", 348.30, 619.0], ["M9", 348.30, 625.0],
  ["M9", 348.30, 631.0], ["M9", 353.70, 619.0], ["M9", 353.70, 625.0], ["M9", 353.70, 631.0],
  ["M9", 396.90, 619.0], ["M9", 396.90, 625.0], ["M9", 396.90, 631.0], ["M9", 402.30, 619.0],
  ["M9", 402.30, 625.0], ["M9", 402.30, 631.0], ["M9", 45.90, 669.0], ["M9", 45.90, 675.0],
  ["M9", 45.90, 681.0], ["M9", 51.30, 669.0], ["M9", 51.30, 675.0], ["M9", 51.30, 681.0],
  ["M9", 56.70, 669.0], ["M9", 56.70, 675.0], ["M9", 56.70, 681.0], ["M9", 94.50, 669.0],
  ["M9", 94.50, 675.0], ["M9", 94.50, 681.0], ["M9", 99.90, 669.0], ["M9", 99.90, 675.0],
  ["M9", 99.90, 681.0], ["M9", 105.30, 669.0], ["M9", 105.30, 675.0], ["M9", 105.30, 681.0],
  ["M9", 143.10, 669.0], ["M9", 143.10, 675.0], ["M9", 143.10, 681.0], ["M9", 148.50, 669.0],
  ["M9", 148.50, 675.0], ["M9", 148.50, 681.0], ["M9", 153.90, 669.0], ["M9", 153.90, 675.0],
  ["M9", 153.90, 681.0], ["M9", 197.10, 669.0], ["M9", 197.10, 675.0], ["M9", 197.10, 681.0],
  ["M9", 202.50, 669.0], ["M9", 202.50, 675.0], ["M9", 202.50, 681.0], ["M9", 245.70, 669.0],
  ["M9", 245.70, 675.0], ["M9", 245.70, 681.0], ["M9", 251.10, 669.0], ["M9", 251.10, 675.0],
  ["M9", 251.10, 681.0], ["M9", 256.50, 669.0], ["M9", 256.50, 675.0], ["M9", 256.50, 681.0],
  ["M9", 294.30, 669.0], ["M9", 294.30, 675.0], ["M9", 294.30, 681.0], ["M9", 299.70, 669.0],
  ["M9", 299.70, 675.0], ["M9", 299.70, 681.0], ["M9", 305.10, 669.0], ["M9", 305.10, 675.0],
  ["M9", 305.10, 681.0], ["M9", 342.90, 669.0], ["M9", 342.90, 675.0], ["M9", 342.90, 681.0],
  ["M9", 348.30, 669.0], ["M9", 348.30, 675.0], ["M9", 348.30, 681.0], ["M9", 353.70, 669.0],
  ["M9", 353.70, 675.0], ["M9", 353.70, 681.0], ["M9", 396.90, 669.0], ["M9", 396.90, 675.0],
  ["M9", 396.90, 681.0], ["M9", 402.30, 669.0], ["M9", 402.30, 675.0], ["M9", 402.30, 681.0],
]
