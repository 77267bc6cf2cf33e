# Strathspey-EMT macro top with eight hardened tiles
include = "signoff/emt_top.limits.toml"
design = "design.json"

patience = 4

[files]
synth = "build/flow/results/asap7/emt_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/emt_top/base/6_final.odb"
gds = "build/flow/results/asap7/emt_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/emt_top/emt_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/emt_top/emt_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "emt_tile"
lef = "build/flow/views/emt_tile.lef"
gds = "build/flow/results/asap7/emt_tile/base/6_final.gds"
lib = { slow = "build/flow/views/emt_tile_slow.lib", typical = "build/flow/views/emt_tile_typical.lib", fast = "build/flow/views/emt_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# The scan ports carry data only in shift (scripts/checks/scan_ports.py), so the function SDC leaves them
# untimed, and the crossing search then counts each top chain that enters a tile's chain as an asynchronous input.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
reason = "scan path only: each tile's scan input reaches its chain's first flop through the scan multiplexer, which scan_en = 0 holds off in function, as the scan port proof shows"

[power]
workload = "test=workload"
# Each rail is fed at its bumps, 16 um wide on a 50 um grid, VDD centred at (12.5 + 50i, 12.5 + 50j) um and VSS
# at (37.5 + 50i, 37.5 + 50j) um: three points on the M9 strap centred under each bump, 5 um apart.
sources.VDD = [
  ["M9", 12.5, 7.5], ["M9", 12.5, 12.5], ["M9", 12.5, 17.5],
  ["M9", 12.5, 57.5], ["M9", 12.5, 62.5], ["M9", 12.5, 67.5],
  ["M9", 12.5, 107.5], ["M9", 12.5, 112.5], ["M9", 12.5, 117.5],
  ["M9", 12.5, 157.5], ["M9", 12.5, 162.5], ["M9", 12.5, 167.5],
  ["M9", 12.5, 207.5], ["M9", 12.5, 212.5], ["M9", 12.5, 217.5],
  ["M9", 12.5, 257.5], ["M9", 12.5, 262.5], ["M9", 12.5, 267.5],
  ["M9", 12.5, 307.5], ["M9", 12.5, 312.5], ["M9", 12.5, 317.5],
  ["M9", 62.5, 7.5], ["M9", 62.5, 12.5], ["M9", 62.5, 17.5],
  ["M9", 62.5, 57.5], ["M9", 62.5, 62.5], ["M9", 62.5, 67.5],
  ["M9", 62.5, 107.5], ["M9", 62.5, 112.5], ["M9", 62.5, 117.5],
  ["M9", 62.5, 157.5], ["M9", 62.5, 162.5], ["M9", 62.5, 167.5],
  ["M9", 62.5, 207.5], ["M9", 62.5, 212.5], ["M9", 62.5, 217.5],
  ["M9", 62.5, 257.5], ["M9", 62.5, 262.5], ["M9", 62.5, 267.5],
  ["M9", 62.5, 307.5], ["M9", 62.5, 312.5], ["M9", 62.5, 317.5],
  ["M9", 112.5, 7.5], ["M9", 112.5, 12.5], ["M9", 112.5, 17.5],
  ["M9", 112.5, 57.5], ["M9", 112.5, 62.5], ["M9", 112.5, 67.5],
  ["M9", 112.5, 107.5], ["M9", 112.5, 112.5], ["M9", 112.5, 117.5],
  ["M9", 112.5, 157.5], ["M9", 112.5, 162.5], ["M9", 112.5, 167.5],
  ["M9", 112.5, 207.5], ["M9", 112.5, 212.5], ["M9", 112.5, 217.5],
  ["M9", 112.5, 257.5], ["M9", 112.5, 262.5], ["M9", 112.5, 267.5],
  ["M9", 112.5, 307.5], ["M9", 112.5, 312.5], ["M9", 112.5, 317.5],
  ["M9", 162.5, 7.5], ["M9", 162.5, 12.5], ["M9", 162.5, 17.5],
  ["M9", 162.5, 57.5], ["M9", 162.5, 62.5], ["M9", 162.5, 67.5],
  ["M9", 162.5, 107.5], ["M9", 162.5, 112.5], ["M9", 162.5, 117.5],
  ["M9", 162.5, 157.5], ["M9", 162.5, 162.5], ["M9", 162.5, 167.5],
  ["M9", 162.5, 207.5], ["M9", 162.5, 212.5], ["M9", 162.5, 217.5],
  ["M9", 162.5, 257.5], ["M9", 162.5, 262.5], ["M9", 162.5, 267.5],
  ["M9", 162.5, 307.5], ["M9", 162.5, 312.5], ["M9", 162.5, 317.5],
  ["M9", 212.5, 7.5], ["M9", 212.5, 12.5], ["M9", 212.5, 17.5],
  ["M9", 212.5, 57.5], ["M9", 212.5, 62.5], ["M9", 212.5, 67.5],
  ["M9", 212.5, 107.5], ["M9", 212.5, 112.5], ["M9", 212.5, 117.5],
  ["M9", 212.5, 157.5], ["M9", 212.5, 162.5], ["M9", 212.5, 167.5],
  ["M9", 212.5, 207.5], ["M9", 212.5, 212.5], ["M9", 212.5, 217.5],
  ["M9", 212.5, 257.5], ["M9", 212.5, 262.5], ["M9", 212.5, 267.5],
  ["M9", 212.5, 307.5], ["M9", 212.5, 312.5], ["M9", 212.5, 317.5],
  ["M9", 262.5, 7.5], ["M9", 262.5, 12.5], ["M9", 262.5, 17.5],
  ["M9", 262.5, 57.5], ["M9", 262.5, 62.5], ["M9", 262.5, 67.5],
  ["M9", 262.5, 107.5], ["M9", 262.5, 112.5], ["M9", 262.5, 117.5],
  ["M9", 262.5, 157.5], ["M9", 262.5, 162.5], ["M9", 262.5, 167.5],
  ["M9", 262.5, 207.5], ["M9", 262.5, 212.5], ["M9", 262.5, 217.5],
  ["M9", 262.5, 257.5], ["M9", 262.5, 262.5], ["M9", 262.5, 267.5],
  ["M9", 262.5, 307.5], ["M9", 262.5, 312.5], ["M9", 262.5, 317.5],
  ["M9", 312.5, 7.5], ["M9", 312.5, 12.5], ["M9", 312.5, 17.5],
  ["M9", 312.5, 57.5], ["M9", 312.5, 62.5], ["M9", 312.5, 67.5],
  ["M9", 312.5, 107.5], ["M9", 312.5, 112.5], ["M9", 312.5, 117.5],
  ["M9", 312.5, 157.5], ["M9", 312.5, 162.5], ["M9", 312.5, 167.5],
  ["M9", 312.5, 207.5], ["M9", 312.5, 212.5], ["M9", 312.5, 217.5],
  ["M9", 312.5, 257.5], ["M9", 312.5, 262.5], ["M9", 312.5, 267.5],
  ["M9", 312.5, 307.5], ["M9", 312.5, 312.5], ["M9", 312.5, 317.5],
]
sources.VSS = [
  ["M9", 37.5, 32.5], ["M9", 37.5, 37.5], ["M9", 37.5, 42.5],
  ["M9", 37.5, 82.5], ["M9", 37.5, 87.5], ["M9", 37.5, 92.5],
  ["M9", 37.5, 132.5], ["M9", 37.5, 137.5], ["M9", 37.5, 142.5],
  ["M9", 37.5, 182.5], ["M9", 37.5, 187.5], ["M9", 37.5, 192.5],
  ["M9", 37.5, 232.5], ["M9", 37.5, 237.5], ["M9", 37.5, 242.5],
  ["M9", 37.5, 282.5], ["M9", 37.5, 287.5], ["M9", 37.5, 292.5],
  ["M9", 37.5, 332.5], ["M9", 37.5, 337.5], ["M9", 37.5, 342.5],
  ["M9", 87.5, 32.5], ["M9", 87.5, 37.5], ["M9", 87.5, 42.5],
  ["M9", 87.5, 82.5], ["M9", 87.5, 87.5], ["M9", 87.5, 92.5],
  ["M9", 87.5, 132.5], ["M9", 87.5, 137.5], ["M9", 87.5, 142.5],
  ["M9", 87.5, 182.5], ["M9", 87.5, 187.5], ["M9", 87.5, 192.5],
  ["M9", 87.5, 232.5], ["M9", 87.5, 237.5], ["M9", 87.5, 242.5],
  ["M9", 87.5, 282.5], ["M9", 87.5, 287.5], ["M9", 87.5, 292.5],
  ["M9", 87.5, 332.5], ["M9", 87.5, 337.5], ["M9", 87.5, 342.5],
  ["M9", 137.5, 32.5], ["M9", 137.5, 37.5], ["M9", 137.5, 42.5],
  ["M9", 137.5, 82.5], ["M9", 137.5, 87.5], ["M9", 137.5, 92.5],
  ["M9", 137.5, 132.5], ["M9", 137.5, 137.5], ["M9", 137.5, 142.5],
  ["M9", 137.5, 182.5], ["M9", 137.5, 187.5], ["M9", 137.5, 192.5],
  ["M9", 137.5, 232.5], ["M9", 137.5, 237.5], ["M9", 137.5, 242.5],
  ["M9", 137.5, 282.5], ["M9", 137.5, 287.5], ["M9", 137.5, 292.5],
  ["M9", 137.5, 332.5], ["M9", 137.5, 337.5], ["M9", 137.5, 342.5],
  ["M9", 187.5, 32.5], ["M9", 187.5, 37.5], ["M9", 187.5, 42.5],
  ["M9", 187.5, 82.5], ["M9", 187.5, 87.5], ["M9", 187.5, 92.5],
  ["M9", 187.5, 132.5], ["M9", 187.5, 137.5], ["M9", 187.5, 142.5],
  ["M9", 187.5, 182.5], ["M9", 187.5, 187.5], ["M9", 187.5, 192.5],
  ["M9", 187.5, 232.5], ["M9", 187.5, 237.5], ["M9", 187.5, 242.5],
  ["M9", 187.5, 282.5], ["M9", 187.5, 287.5], ["M9", 187.5, 292.5],
  ["M9", 187.5, 332.5], ["M9", 187.5, 337.5], ["M9", 187.5, 342.5],
  ["M9", 237.5, 32.5], ["M9", 237.5, 37.5], ["M9", 237.5, 42.5],
  ["M9", 237.5, 82.5], ["M9", 237.5, 87.5], ["M9", 237.5, 92.5],
  ["M9", 237.5, 132.5], ["M9", 237.5, 137.5], ["M9", 237.5, 142.5],
  ["M9", 237.5, 182.5], ["M9", 237.5, 187.5], ["M9", 237.5, 192.5],
  ["M9", 237.5, 232.5], ["M9", 237.5, 237.5], ["M9", 237.5, 242.5],
  ["M9", 237.5, 282.5], ["M9", 237.5, 287.5], ["M9", 237.5, 292.5],
  ["M9", 237.5, 332.5], ["M9", 237.5, 337.5], ["M9", 237.5, 342.5],
  ["M9", 287.5, 32.5], ["M9", 287.5, 37.5], ["M9", 287.5, 42.5],
  ["M9", 287.5, 82.5], ["M9", 287.5, 87.5], ["M9", 287.5, 92.5],
  ["M9", 287.5, 132.5], ["M9", 287.5, 137.5], ["M9", 287.5, 142.5],
  ["M9", 287.5, 182.5], ["M9", 287.5, 187.5], ["M9", 287.5, 192.5],
  ["M9", 287.5, 232.5], ["M9", 287.5, 237.5], ["M9", 287.5, 242.5],
  ["M9", 287.5, 282.5], ["M9", 287.5, 287.5], ["M9", 287.5, 292.5],
  ["M9", 287.5, 332.5], ["M9", 287.5, 337.5], ["M9", 287.5, 342.5],
  ["M9", 337.5, 32.5], ["M9", 337.5, 37.5], ["M9", 337.5, 42.5],
  ["M9", 337.5, 82.5], ["M9", 337.5, 87.5], ["M9", 337.5, 92.5],
  ["M9", 337.5, 132.5], ["M9", 337.5, 137.5], ["M9", 337.5, 142.5],
  ["M9", 337.5, 182.5], ["M9", 337.5, 187.5], ["M9", 337.5, 192.5],
  ["M9", 337.5, 232.5], ["M9", 337.5, 237.5], ["M9", 337.5, 242.5],
  ["M9", 337.5, 282.5], ["M9", 337.5, 287.5], ["M9", 337.5, 292.5],
  ["M9", 337.5, 332.5], ["M9", 337.5, 337.5], ["M9", 337.5, 342.5],
]
