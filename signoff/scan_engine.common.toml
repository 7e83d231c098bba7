# ==========================================================================
# scan_engine.common.toml
# Sign-off settings shared by the revisions and the speed grade
# ==========================================================================

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.request_pending*"]
reason = "AHB request flag into the core, four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.hold_address*", "u_ahb_bridge.hold_write*", "u_ahb_bridge.hold_wdata*"]
reason = "request held stable while its flag crosses, copied when the flag is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.acknowledge*", "u_core_reset.delayed*", "u_register_file.irq_level*"]
reason = "acknowledge, core reset state and interrupt level into the fabric"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.response_rdata_held*", "u_ahb_bridge.response_error_held*"]
reason = "response held stable while the acknowledge is up, sampled only then"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous at the pin, released through the reset synchronizer"

# With scan_en free in shift, the synchronizer's first stage takes the pin
# as data in capture
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "the tester holds core_rst_n steady through shift and capture, and the synchronizer's first stage takes it as data only in capture"

# --------------------------------------------------------------------------
# Netlist structure
# --------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["tx_tkeep", "host_out_tkeep"]
reason = "every output beat is a whole 256-bit beat, so tkeep is all ones by the interface specification"

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "an AHB-Lite slave of single word registers needs neither the burst kind, the protection nor the NONSEQ and SEQ distinction"

# --------------------------------------------------------------------------
# Power feed
# --------------------------------------------------------------------------

# Each rail is fed on its own M9 straps at points 40 um apart. The points
# form an array of ceil(core width / 40) by ceil(core height / 40), centred
# on the core, and each one lies on the nearest crossing of that rail's M9
# and M8 straps, so the rails' points are 5 um apart. The two lists are
# written by flow/feed_points.py from the routed grid (make feed-points).
[power]
sources.VDD = [
  ["M9", 19.16, 19.16], ["M9", 19.16, 59.16], ["M9", 19.16, 99.16], ["M9", 19.16, 139.16],
  ["M9", 59.16, 19.16], ["M9", 59.16, 59.16], ["M9", 59.16, 99.16], ["M9", 59.16, 139.16],
  ["M9", 99.16, 19.16], ["M9", 99.16, 59.16], ["M9", 99.16, 99.16], ["M9", 99.16, 139.16],
  ["M9", 139.16, 19.16], ["M9", 139.16, 59.16], ["M9", 139.16, 99.16], ["M9", 139.16, 139.16],
  ["M9", 179.16, 19.16], ["M9", 179.16, 59.16], ["M9", 179.16, 99.16], ["M9", 179.16, 139.16],
  ["M9", 219.16, 19.16], ["M9", 219.16, 59.16], ["M9", 219.16, 99.16], ["M9", 219.16, 139.16],
]
sources.VSS = [
  ["M9", 24.16, 24.16], ["M9", 24.16, 64.16], ["M9", 24.16, 104.16], ["M9", 24.16, 144.16],
  ["M9", 64.16, 24.16], ["M9", 64.16, 64.16], ["M9", 64.16, 104.16], ["M9", 64.16, 144.16],
  ["M9", 104.16, 24.16], ["M9", 104.16, 64.16], ["M9", 104.16, 104.16], ["M9", 104.16, 144.16],
  ["M9", 144.16, 24.16], ["M9", 144.16, 64.16], ["M9", 144.16, 104.16], ["M9", 144.16, 144.16],
  ["M9", 184.16, 24.16], ["M9", 184.16, 64.16], ["M9", 184.16, 104.16], ["M9", 184.16, 144.16],
  ["M9", 224.16, 24.16], ["M9", 224.16, 64.16], ["M9", 224.16, 104.16], ["M9", 224.16, 144.16],
]
