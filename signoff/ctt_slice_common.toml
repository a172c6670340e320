# --------------------------------------------------------------------------
# ctt_slice_common.toml
# Slice sign-off settings of both releases
# --------------------------------------------------------------------------

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ctt_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctt_slice_shift.sdc"]

# ==========================================================================
# Macros
# ==========================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# The top's wheel memory, for the bench that tests the slice in place
[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ==========================================================================
# Clocks and port budgets
# ==========================================================================

# clk_ring and the shift clocks have no locked uncertainty: they take the
# core clock's, the tighter choice.

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "*"
modes = ["shift"]
uncertainty_ns = [0.008, 0.036]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [-0.04, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [-0.04, 1.6]

[[timing.port]]
name = "scan_*[3]"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [-0.04, 1.6]

[[timing.port]]
name = "net_in_*"
modes = ["func"]
input_ns = [0.0, 0.85]

[[timing.port]]
name = "host_in_*"
modes = ["func"]
input_ns = [0.0, 0.85]

[[timing.port]]
name = "*_rsp_credit"
modes = ["func"]
input_ns = [0.0, 0.85]

[[timing.port]]
name = "timeout_*"
modes = ["func"]
input_ns = [0.0, 0.85]

[[timing.port]]
name = "arm_slot"
modes = ["func"]
input_ns = [0.0, 0.85]

[[timing.port]]
name = "slice_id"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [-0.04, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "static"
from   = ["slice_id"]
reason = "tied to a constant by the top at each position, so it never changes"

# Control ring node: a toggle handshake between clk_ring and clk_core

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.ack_toggle", "u_ring_node.req_toggle"]
reason = "request and acknowledge toggles, each into a two-flop synchronizer of the other clock"


[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.read_hold"]
to     = ["u_ring_node.data"]
reason = "the core holds the read data from its acknowledge toggle on, and the ring takes it only on the synchronized acknowledge"

# ==========================================================================
# Netlist
# ==========================================================================

[[allow]]
what   = "unread_input"
names  = [
  "net_in_data[0]", "net_in_data[1]", "net_in_data[2]", "net_in_data[3]",
  "net_in_data[4]", "net_in_data[5]", "net_in_data[6]", "net_in_data[7]",
  "net_in_data[8]", "net_in_data[9]", "net_in_data[10]", "net_in_data[11]",
  "net_in_data[12]", "net_in_data[13]", "net_in_data[14]", "net_in_data[15]",
  "net_in_data[16]", "net_in_data[17]", "net_in_data[18]", "net_in_data[19]",
  "net_in_data[20]", "net_in_data[21]", "net_in_data[22]", "net_in_data[23]",
  "net_in_data[24]", "net_in_data[25]", "net_in_data[26]", "net_in_data[27]",
  "net_in_data[28]", "net_in_data[29]", "net_in_data[30]", "net_in_data[31]",
  "net_in_data[32]", "net_in_data[33]", "net_in_data[34]", "net_in_data[35]",
  "net_in_data[36]",
  "host_in_data[0]", "host_in_data[1]", "host_in_data[2]", "host_in_data[3]",
  "host_in_data[4]", "host_in_data[5]", "host_in_data[6]", "host_in_data[7]",
  "host_in_data[8]", "host_in_data[9]", "host_in_data[10]",
  "host_in_data[11]", "host_in_data[12]", "host_in_data[13]",
  "host_in_data[14]", "host_in_data[15]", "host_in_data[16]",
  "host_in_data[17]", "host_in_data[18]", "host_in_data[19]",
  "host_in_data[20]", "host_in_data[21]", "host_in_data[22]",
  "host_in_data[23]", "host_in_data[24]", "host_in_data[25]",
  "host_in_data[26]", "host_in_data[27]", "host_in_data[28]",
  "host_in_data[29]", "host_in_data[30]", "host_in_data[31]",
  "host_in_data[32]", "host_in_data[33]", "host_in_data[34]",
  "host_in_data[35]", "host_in_data[36]"
]
reason = "bits 36 to 0 of an event are unused in capsules and segments, and the completion's sqhd and status there are written into the reorder buffer by the top from the bus itself"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the slice has no reset synchronizer for scan_mode to hold; its resets come from registers of the top, and the port keeps the scan controls alike at every partition"

# ==========================================================================
# Supply
# ==========================================================================

# The top's M7 straps, 10.8 um apart, meet the slice's M6 supply pins. The
# feed points are those crossings at the place of u_slice0; the other three
# places shift them and drop within 0.03 % of it.
[power]
sources.VDD = [
  ["M6", 8.156, 1.040], ["M6", 18.956, 1.040], ["M6", 29.756, 1.040],
  ["M6", 40.556, 1.040], ["M6", 51.356, 1.040], ["M6", 62.156, 1.040],
  ["M6", 72.956, 1.040], ["M6", 83.756, 1.040], ["M6", 8.156, 2.000],
  ["M6", 18.956, 2.000], ["M6", 29.756, 2.000], ["M6", 40.556, 2.000],
  ["M6", 51.356, 2.000], ["M6", 62.156, 2.000], ["M6", 72.956, 2.000],
  ["M6", 83.756, 2.000], ["M6", 8.156, 2.960], ["M6", 18.956, 2.960],
  ["M6", 29.756, 2.960], ["M6", 40.556, 2.960], ["M6", 51.356, 2.960],
  ["M6", 62.156, 2.960], ["M6", 72.956, 2.960], ["M6", 83.756, 2.960],
  ["M6", 8.156, 3.920], ["M6", 18.956, 3.920], ["M6", 29.756, 3.920],
  ["M6", 40.556, 3.920], ["M6", 51.356, 3.920], ["M6", 62.156, 3.920],
  ["M6", 72.956, 3.920], ["M6", 83.756, 3.920], ["M6", 8.156, 4.880],
  ["M6", 18.956, 4.880], ["M6", 29.756, 4.880], ["M6", 40.556, 4.880],
  ["M6", 51.356, 4.880], ["M6", 62.156, 4.880], ["M6", 72.956, 4.880],
  ["M6", 83.756, 4.880], ["M6", 8.156, 5.840], ["M6", 18.956, 5.840],
  ["M6", 29.756, 5.840], ["M6", 40.556, 5.840], ["M6", 51.356, 5.840],
  ["M6", 62.156, 5.840], ["M6", 72.956, 5.840], ["M6", 83.756, 5.840],
  ["M6", 8.156, 6.800], ["M6", 18.956, 6.800], ["M6", 29.756, 6.800],
  ["M6", 40.556, 6.800], ["M6", 51.356, 6.800], ["M6", 62.156, 6.800],
  ["M6", 72.956, 6.800], ["M6", 83.756, 6.800], ["M6", 8.156, 7.760],
  ["M6", 18.956, 7.760], ["M6", 29.756, 7.760], ["M6", 40.556, 7.760],
  ["M6", 51.356, 7.760], ["M6", 62.156, 7.760], ["M6", 72.956, 7.760],
  ["M6", 83.756, 7.760], ["M6", 8.156, 8.720], ["M6", 18.956, 8.720],
  ["M6", 29.756, 8.720], ["M6", 40.556, 8.720], ["M6", 51.356, 8.720],
  ["M6", 62.156, 8.720], ["M6", 72.956, 8.720], ["M6", 83.756, 8.720],
  ["M6", 8.156, 9.680], ["M6", 18.956, 9.680], ["M6", 29.756, 9.680],
  ["M6", 40.556, 9.680], ["M6", 51.356, 9.680], ["M6", 62.156, 9.680],
  ["M6", 72.956, 9.680], ["M6", 83.756, 9.680], ["M6", 8.156, 10.640],
  ["M6", 18.956, 10.640], ["M6", 29.756, 10.640], ["M6", 40.556, 10.640],
  ["M6", 51.356, 10.640], ["M6", 62.156, 10.640], ["M6", 72.956, 10.640],
  ["M6", 83.756, 10.640], ["M6", 8.156, 11.600], ["M6", 18.956, 11.600],
  ["M6", 29.756, 11.600], ["M6", 40.556, 11.600], ["M6", 51.356, 11.600],
  ["M6", 62.156, 11.600], ["M6", 72.956, 11.600], ["M6", 83.756, 11.600],
  ["M6", 8.156, 12.560], ["M6", 18.956, 12.560], ["M6", 29.756, 12.560],
  ["M6", 40.556, 12.560], ["M6", 51.356, 12.560], ["M6", 62.156, 12.560],
  ["M6", 72.956, 12.560], ["M6", 83.756, 12.560], ["M6", 8.156, 13.520],
  ["M6", 18.956, 13.520], ["M6", 29.756, 13.520], ["M6", 40.556, 13.520],
  ["M6", 51.356, 13.520], ["M6", 62.156, 13.520], ["M6", 72.956, 13.520],
  ["M6", 83.756, 13.520], ["M6", 8.156, 14.480], ["M6", 18.956, 14.480],
  ["M6", 29.756, 14.480], ["M6", 40.556, 14.480], ["M6", 51.356, 14.480],
  ["M6", 62.156, 14.480], ["M6", 72.956, 14.480], ["M6", 83.756, 14.480],
  ["M6", 8.156, 15.440], ["M6", 18.956, 15.440], ["M6", 29.756, 15.440],
  ["M6", 40.556, 15.440], ["M6", 51.356, 15.440], ["M6", 62.156, 15.440],
  ["M6", 72.956, 15.440], ["M6", 83.756, 15.440], ["M6", 8.156, 16.400],
  ["M6", 18.956, 16.400], ["M6", 29.756, 16.400], ["M6", 40.556, 16.400],
  ["M6", 51.356, 16.400], ["M6", 62.156, 16.400], ["M6", 72.956, 16.400],
  ["M6", 83.756, 16.400], ["M6", 8.156, 17.360], ["M6", 18.956, 17.360],
  ["M6", 29.756, 17.360], ["M6", 40.556, 17.360], ["M6", 51.356, 17.360],
  ["M6", 62.156, 17.360], ["M6", 72.956, 17.360], ["M6", 83.756, 17.360],
  ["M6", 8.156, 18.320], ["M6", 18.956, 18.320], ["M6", 29.756, 18.320],
  ["M6", 40.556, 18.320], ["M6", 51.356, 18.320], ["M6", 62.156, 18.320],
  ["M6", 72.956, 18.320], ["M6", 83.756, 18.320], ["M6", 8.156, 19.280],
  ["M6", 18.956, 19.280], ["M6", 29.756, 19.280], ["M6", 40.556, 19.280],
  ["M6", 51.356, 19.280], ["M6", 62.156, 19.280], ["M6", 72.956, 19.280],
  ["M6", 83.756, 19.280], ["M6", 8.156, 20.240], ["M6", 18.956, 20.240],
  ["M6", 29.756, 20.240], ["M6", 40.556, 20.240], ["M6", 51.356, 20.240],
  ["M6", 62.156, 20.240], ["M6", 72.956, 20.240], ["M6", 83.756, 20.240],
  ["M6", 8.156, 21.200], ["M6", 18.956, 21.200], ["M6", 29.756, 21.200],
  ["M6", 40.556, 21.200], ["M6", 51.356, 21.200], ["M6", 62.156, 21.200],
  ["M6", 72.956, 21.200], ["M6", 83.756, 21.200], ["M6", 8.156, 22.160],
  ["M6", 18.956, 22.160], ["M6", 29.756, 22.160], ["M6", 40.556, 22.160],
  ["M6", 51.356, 22.160], ["M6", 62.156, 22.160], ["M6", 72.956, 22.160],
  ["M6", 83.756, 22.160], ["M6", 8.156, 23.120], ["M6", 18.956, 23.120],
  ["M6", 29.756, 23.120], ["M6", 40.556, 23.120], ["M6", 51.356, 23.120],
  ["M6", 62.156, 23.120], ["M6", 72.956, 23.120], ["M6", 83.756, 23.120],
  ["M6", 8.156, 24.080], ["M6", 18.956, 24.080], ["M6", 29.756, 24.080],
  ["M6", 40.556, 24.080], ["M6", 51.356, 24.080], ["M6", 62.156, 24.080],
  ["M6", 72.956, 24.080], ["M6", 83.756, 24.080], ["M6", 8.156, 25.040],
  ["M6", 18.956, 25.040], ["M6", 29.756, 25.040], ["M6", 40.556, 25.040],
  ["M6", 51.356, 25.040], ["M6", 62.156, 25.040], ["M6", 72.956, 25.040],
  ["M6", 83.756, 25.040], ["M6", 8.156, 26.000], ["M6", 18.956, 26.000],
  ["M6", 29.756, 26.000], ["M6", 40.556, 26.000], ["M6", 51.356, 26.000],
  ["M6", 62.156, 26.000], ["M6", 72.956, 26.000], ["M6", 83.756, 26.000],
  ["M6", 8.156, 26.960], ["M6", 18.956, 26.960], ["M6", 29.756, 26.960],
  ["M6", 40.556, 26.960], ["M6", 51.356, 26.960], ["M6", 62.156, 26.960],
  ["M6", 72.956, 26.960], ["M6", 83.756, 26.960], ["M6", 8.156, 27.920],
  ["M6", 18.956, 27.920], ["M6", 29.756, 27.920], ["M6", 40.556, 27.920],
  ["M6", 51.356, 27.920], ["M6", 62.156, 27.920], ["M6", 72.956, 27.920],
  ["M6", 83.756, 27.920], ["M6", 8.156, 28.880], ["M6", 18.956, 28.880],
  ["M6", 29.756, 28.880], ["M6", 40.556, 28.880], ["M6", 51.356, 28.880],
  ["M6", 62.156, 28.880], ["M6", 72.956, 28.880], ["M6", 83.756, 28.880],
  ["M6", 8.156, 29.840], ["M6", 18.956, 29.840], ["M6", 29.756, 29.840],
  ["M6", 40.556, 29.840], ["M6", 51.356, 29.840], ["M6", 62.156, 29.840],
  ["M6", 72.956, 29.840], ["M6", 83.756, 29.840], ["M6", 8.156, 30.800],
  ["M6", 18.956, 30.800], ["M6", 29.756, 30.800], ["M6", 40.556, 30.800],
  ["M6", 51.356, 30.800], ["M6", 62.156, 30.800], ["M6", 72.956, 30.800],
  ["M6", 83.756, 30.800], ["M6", 8.156, 31.760], ["M6", 18.956, 31.760],
  ["M6", 29.756, 31.760], ["M6", 40.556, 31.760], ["M6", 51.356, 31.760],
  ["M6", 62.156, 31.760], ["M6", 72.956, 31.760], ["M6", 83.756, 31.760],
  ["M6", 8.156, 32.720], ["M6", 18.956, 32.720], ["M6", 29.756, 32.720],
  ["M6", 40.556, 32.720], ["M6", 51.356, 32.720], ["M6", 62.156, 32.720],
  ["M6", 72.956, 32.720], ["M6", 83.756, 32.720], ["M6", 8.156, 33.680],
  ["M6", 18.956, 33.680], ["M6", 29.756, 33.680], ["M6", 40.556, 33.680],
  ["M6", 51.356, 33.680], ["M6", 62.156, 33.680], ["M6", 72.956, 33.680],
  ["M6", 83.756, 33.680], ["M6", 8.156, 34.640], ["M6", 18.956, 34.640],
  ["M6", 29.756, 34.640], ["M6", 40.556, 34.640], ["M6", 51.356, 34.640],
  ["M6", 62.156, 34.640], ["M6", 72.956, 34.640], ["M6", 83.756, 34.640],
  ["M6", 8.156, 35.600], ["M6", 18.956, 35.600], ["M6", 29.756, 35.600],
  ["M6", 40.556, 35.600], ["M6", 51.356, 35.600], ["M6", 62.156, 35.600],
  ["M6", 72.956, 35.600], ["M6", 83.756, 35.600], ["M6", 8.156, 36.560],
  ["M6", 18.956, 36.560], ["M6", 29.756, 36.560], ["M6", 40.556, 36.560],
  ["M6", 51.356, 36.560], ["M6", 62.156, 36.560], ["M6", 72.956, 36.560],
  ["M6", 83.756, 36.560], ["M6", 8.156, 37.520], ["M6", 18.956, 37.520],
  ["M6", 29.756, 37.520], ["M6", 40.556, 37.520], ["M6", 51.356, 37.520],
  ["M6", 62.156, 37.520], ["M6", 72.956, 37.520], ["M6", 83.756, 37.520],
  ["M6", 8.156, 38.480], ["M6", 18.956, 38.480], ["M6", 29.756, 38.480],
  ["M6", 40.556, 38.480], ["M6", 51.356, 38.480], ["M6", 62.156, 38.480],
  ["M6", 72.956, 38.480], ["M6", 83.756, 38.480], ["M6", 8.156, 39.440],
  ["M6", 18.956, 39.440], ["M6", 29.756, 39.440], ["M6", 40.556, 39.440],
  ["M6", 51.356, 39.440], ["M6", 62.156, 39.440], ["M6", 72.956, 39.440],
  ["M6", 83.756, 39.440], ["M6", 8.156, 40.400], ["M6", 18.956, 40.400],
  ["M6", 29.756, 40.400], ["M6", 40.556, 40.400], ["M6", 51.356, 40.400],
  ["M6", 62.156, 40.400], ["M6", 72.956, 40.400], ["M6", 83.756, 40.400],
  ["M6", 8.156, 41.360], ["M6", 18.956, 41.360], ["M6", 29.756, 41.360],
  ["M6", 40.556, 41.360], ["M6", 51.356, 41.360], ["M6", 62.156, 41.360],
  ["M6", 72.956, 41.360], ["M6", 83.756, 41.360], ["M6", 8.156, 42.320],
  ["M6", 18.956, 42.320], ["M6", 29.756, 42.320], ["M6", 40.556, 42.320],
  ["M6", 51.356, 42.320], ["M6", 62.156, 42.320], ["M6", 72.956, 42.320],
  ["M6", 83.756, 42.320], ["M6", 8.156, 43.280], ["M6", 18.956, 43.280],
  ["M6", 29.756, 43.280], ["M6", 40.556, 43.280], ["M6", 51.356, 43.280],
  ["M6", 62.156, 43.280], ["M6", 72.956, 43.280], ["M6", 83.756, 43.280],
  ["M6", 8.156, 44.240], ["M6", 18.956, 44.240], ["M6", 29.756, 44.240],
  ["M6", 40.556, 44.240], ["M6", 51.356, 44.240], ["M6", 62.156, 44.240],
  ["M6", 72.956, 44.240], ["M6", 83.756, 44.240], ["M6", 8.156, 45.200],
  ["M6", 18.956, 45.200], ["M6", 29.756, 45.200], ["M6", 40.556, 45.200],
  ["M6", 51.356, 45.200], ["M6", 62.156, 45.200], ["M6", 72.956, 45.200],
  ["M6", 83.756, 45.200], ["M6", 8.156, 46.160], ["M6", 18.956, 46.160],
  ["M6", 29.756, 46.160], ["M6", 40.556, 46.160], ["M6", 51.356, 46.160],
  ["M6", 62.156, 46.160], ["M6", 72.956, 46.160], ["M6", 83.756, 46.160],
  ["M6", 8.156, 47.120], ["M6", 18.956, 47.120], ["M6", 29.756, 47.120],
  ["M6", 40.556, 47.120], ["M6", 51.356, 47.120], ["M6", 62.156, 47.120],
  ["M6", 72.956, 47.120], ["M6", 83.756, 47.120], ["M6", 8.156, 48.080],
  ["M6", 18.956, 48.080], ["M6", 29.756, 48.080], ["M6", 40.556, 48.080],
  ["M6", 51.356, 48.080], ["M6", 62.156, 48.080], ["M6", 72.956, 48.080],
  ["M6", 83.756, 48.080], ["M6", 8.156, 49.040], ["M6", 18.956, 49.040],
  ["M6", 29.756, 49.040], ["M6", 40.556, 49.040], ["M6", 51.356, 49.040],
  ["M6", 62.156, 49.040], ["M6", 72.956, 49.040], ["M6", 83.756, 49.040],
  ["M6", 8.156, 50.000], ["M6", 18.956, 50.000], ["M6", 29.756, 50.000],
  ["M6", 40.556, 50.000], ["M6", 51.356, 50.000], ["M6", 62.156, 50.000],
  ["M6", 72.956, 50.000], ["M6", 83.756, 50.000], ["M6", 8.156, 50.960],
  ["M6", 18.956, 50.960], ["M6", 29.756, 50.960], ["M6", 40.556, 50.960],
  ["M6", 51.356, 50.960], ["M6", 62.156, 50.960], ["M6", 72.956, 50.960],
  ["M6", 83.756, 50.960], ["M6", 8.156, 51.920], ["M6", 18.956, 51.920],
  ["M6", 29.756, 51.920], ["M6", 40.556, 51.920], ["M6", 51.356, 51.920],
  ["M6", 62.156, 51.920], ["M6", 72.956, 51.920], ["M6", 83.756, 51.920],
  ["M6", 8.156, 52.880], ["M6", 18.956, 52.880], ["M6", 29.756, 52.880],
  ["M6", 40.556, 52.880], ["M6", 51.356, 52.880], ["M6", 62.156, 52.880],
  ["M6", 72.956, 52.880], ["M6", 83.756, 52.880], ["M6", 8.156, 53.840],
  ["M6", 18.956, 53.840], ["M6", 29.756, 53.840], ["M6", 40.556, 53.840],
  ["M6", 51.356, 53.840], ["M6", 62.156, 53.840], ["M6", 72.956, 53.840],
  ["M6", 83.756, 53.840], ["M6", 8.156, 54.800], ["M6", 18.956, 54.800],
  ["M6", 29.756, 54.800], ["M6", 40.556, 54.800], ["M6", 51.356, 54.800],
  ["M6", 62.156, 54.800], ["M6", 72.956, 54.800], ["M6", 83.756, 54.800],
  ["M6", 8.156, 55.760], ["M6", 18.956, 55.760], ["M6", 29.756, 55.760],
  ["M6", 40.556, 55.760], ["M6", 51.356, 55.760], ["M6", 62.156, 55.760],
  ["M6", 72.956, 55.760], ["M6", 83.756, 55.760], ["M6", 8.156, 56.720],
  ["M6", 18.956, 56.720], ["M6", 29.756, 56.720], ["M6", 40.556, 56.720],
  ["M6", 51.356, 56.720], ["M6", 62.156, 56.720], ["M6", 72.956, 56.720],
  ["M6", 83.756, 56.720], ["M6", 8.156, 57.680], ["M6", 18.956, 57.680],
  ["M6", 29.756, 57.680], ["M6", 40.556, 57.680], ["M6", 51.356, 57.680],
  ["M6", 62.156, 57.680], ["M6", 72.956, 57.680], ["M6", 83.756, 57.680],
  ["M6", 8.156, 58.640], ["M6", 18.956, 58.640], ["M6", 29.756, 58.640],
  ["M6", 40.556, 58.640], ["M6", 51.356, 58.640], ["M6", 62.156, 58.640],
  ["M6", 72.956, 58.640], ["M6", 83.756, 58.640], ["M6", 8.156, 59.600],
  ["M6", 18.956, 59.600], ["M6", 29.756, 59.600], ["M6", 40.556, 59.600],
  ["M6", 51.356, 59.600], ["M6", 62.156, 59.600], ["M6", 72.956, 59.600],
  ["M6", 83.756, 59.600], ["M6", 8.156, 60.560], ["M6", 18.956, 60.560],
  ["M6", 29.756, 60.560], ["M6", 40.556, 60.560], ["M6", 51.356, 60.560],
  ["M6", 62.156, 60.560], ["M6", 72.956, 60.560], ["M6", 83.756, 60.560],
  ["M6", 8.156, 61.520], ["M6", 18.956, 61.520], ["M6", 29.756, 61.520],
  ["M6", 40.556, 61.520], ["M6", 51.356, 61.520], ["M6", 62.156, 61.520],
  ["M6", 72.956, 61.520], ["M6", 83.756, 61.520], ["M6", 8.156, 62.480],
  ["M6", 18.956, 62.480], ["M6", 29.756, 62.480], ["M6", 40.556, 62.480],
  ["M6", 51.356, 62.480], ["M6", 62.156, 62.480], ["M6", 72.956, 62.480],
  ["M6", 83.756, 62.480], ["M6", 8.156, 63.440], ["M6", 18.956, 63.440],
  ["M6", 29.756, 63.440], ["M6", 40.556, 63.440], ["M6", 51.356, 63.440],
  ["M6", 62.156, 63.440], ["M6", 72.956, 63.440], ["M6", 83.756, 63.440],
  ["M6", 8.156, 64.400], ["M6", 18.956, 64.400], ["M6", 29.756, 64.400],
  ["M6", 40.556, 64.400], ["M6", 51.356, 64.400], ["M6", 62.156, 64.400],
  ["M6", 72.956, 64.400], ["M6", 83.756, 64.400], ["M6", 8.156, 65.360],
  ["M6", 18.956, 65.360], ["M6", 29.756, 65.360], ["M6", 40.556, 65.360],
  ["M6", 51.356, 65.360], ["M6", 62.156, 65.360], ["M6", 72.956, 65.360],
  ["M6", 83.756, 65.360], ["M6", 8.156, 66.320], ["M6", 18.956, 66.320],
  ["M6", 29.756, 66.320], ["M6", 40.556, 66.320], ["M6", 51.356, 66.320],
  ["M6", 62.156, 66.320], ["M6", 72.956, 66.320], ["M6", 83.756, 66.320],
  ["M6", 8.156, 67.280], ["M6", 18.956, 67.280], ["M6", 29.756, 67.280],
  ["M6", 40.556, 67.280], ["M6", 51.356, 67.280], ["M6", 62.156, 67.280],
  ["M6", 72.956, 67.280], ["M6", 83.756, 67.280], ["M6", 8.156, 68.240],
  ["M6", 18.956, 68.240], ["M6", 29.756, 68.240], ["M6", 40.556, 68.240],
  ["M6", 51.356, 68.240], ["M6", 62.156, 68.240], ["M6", 72.956, 68.240],
  ["M6", 83.756, 68.240], ["M6", 8.156, 69.200], ["M6", 18.956, 69.200],
  ["M6", 29.756, 69.200], ["M6", 40.556, 69.200], ["M6", 51.356, 69.200],
  ["M6", 62.156, 69.200], ["M6", 72.956, 69.200], ["M6", 83.756, 69.200],
  ["M6", 8.156, 70.160], ["M6", 18.956, 70.160], ["M6", 29.756, 70.160],
  ["M6", 40.556, 70.160], ["M6", 51.356, 70.160], ["M6", 62.156, 70.160],
  ["M6", 72.956, 70.160], ["M6", 83.756, 70.160], ["M6", 8.156, 71.120],
  ["M6", 18.956, 71.120], ["M6", 29.756, 71.120], ["M6", 40.556, 71.120],
  ["M6", 51.356, 71.120], ["M6", 62.156, 71.120], ["M6", 72.956, 71.120],
  ["M6", 83.756, 71.120], ["M6", 8.156, 72.080], ["M6", 18.956, 72.080],
  ["M6", 29.756, 72.080], ["M6", 40.556, 72.080], ["M6", 51.356, 72.080],
  ["M6", 62.156, 72.080], ["M6", 72.956, 72.080], ["M6", 83.756, 72.080],
  ["M6", 8.156, 73.040], ["M6", 18.956, 73.040], ["M6", 29.756, 73.040],
  ["M6", 40.556, 73.040], ["M6", 51.356, 73.040], ["M6", 62.156, 73.040],
  ["M6", 72.956, 73.040], ["M6", 83.756, 73.040], ["M6", 8.156, 74.000],
  ["M6", 18.956, 74.000], ["M6", 29.756, 74.000], ["M6", 40.556, 74.000],
  ["M6", 51.356, 74.000], ["M6", 62.156, 74.000], ["M6", 72.956, 74.000],
  ["M6", 83.756, 74.000], ["M6", 8.156, 74.960], ["M6", 18.956, 74.960],
  ["M6", 29.756, 74.960], ["M6", 40.556, 74.960], ["M6", 51.356, 74.960],
  ["M6", 62.156, 74.960], ["M6", 72.956, 74.960], ["M6", 83.756, 74.960],
  ["M6", 8.156, 75.920], ["M6", 18.956, 75.920], ["M6", 29.756, 75.920],
  ["M6", 40.556, 75.920], ["M6", 51.356, 75.920], ["M6", 62.156, 75.920],
  ["M6", 72.956, 75.920], ["M6", 83.756, 75.920], ["M6", 8.156, 76.880],
  ["M6", 18.956, 76.880], ["M6", 29.756, 76.880], ["M6", 40.556, 76.880],
  ["M6", 51.356, 76.880], ["M6", 62.156, 76.880], ["M6", 72.956, 76.880],
  ["M6", 83.756, 76.880], ["M6", 8.156, 77.840], ["M6", 18.956, 77.840],
  ["M6", 29.756, 77.840], ["M6", 40.556, 77.840], ["M6", 51.356, 77.840],
  ["M6", 62.156, 77.840], ["M6", 72.956, 77.840], ["M6", 83.756, 77.840],
  ["M6", 8.156, 78.800], ["M6", 18.956, 78.800], ["M6", 29.756, 78.800],
  ["M6", 40.556, 78.800], ["M6", 51.356, 78.800], ["M6", 62.156, 78.800],
  ["M6", 72.956, 78.800], ["M6", 83.756, 78.800], ["M6", 8.156, 79.760],
  ["M6", 18.956, 79.760], ["M6", 29.756, 79.760], ["M6", 40.556, 79.760],
  ["M6", 51.356, 79.760], ["M6", 62.156, 79.760], ["M6", 72.956, 79.760],
  ["M6", 83.756, 79.760], ["M6", 8.156, 80.720], ["M6", 18.956, 80.720],
  ["M6", 29.756, 80.720], ["M6", 40.556, 80.720], ["M6", 51.356, 80.720],
  ["M6", 62.156, 80.720], ["M6", 72.956, 80.720], ["M6", 83.756, 80.720],
  ["M6", 8.156, 81.680], ["M6", 18.956, 81.680], ["M6", 29.756, 81.680],
  ["M6", 40.556, 81.680], ["M6", 51.356, 81.680], ["M6", 62.156, 81.680],
  ["M6", 72.956, 81.680], ["M6", 83.756, 81.680], ["M6", 8.156, 82.640],
  ["M6", 18.956, 82.640], ["M6", 29.756, 82.640], ["M6", 40.556, 82.640],
  ["M6", 51.356, 82.640], ["M6", 62.156, 82.640], ["M6", 72.956, 82.640],
  ["M6", 83.756, 82.640], ["M6", 8.156, 83.600], ["M6", 18.956, 83.600],
  ["M6", 29.756, 83.600], ["M6", 40.556, 83.600], ["M6", 51.356, 83.600],
  ["M6", 62.156, 83.600], ["M6", 72.956, 83.600], ["M6", 83.756, 83.600],
  ["M6", 8.156, 84.560], ["M6", 18.956, 84.560], ["M6", 29.756, 84.560],
  ["M6", 40.556, 84.560], ["M6", 51.356, 84.560], ["M6", 62.156, 84.560],
  ["M6", 72.956, 84.560], ["M6", 83.756, 84.560], ["M6", 8.156, 85.520],
  ["M6", 18.956, 85.520], ["M6", 29.756, 85.520], ["M6", 40.556, 85.520],
  ["M6", 51.356, 85.520], ["M6", 62.156, 85.520], ["M6", 72.956, 85.520],
  ["M6", 83.756, 85.520], ["M6", 8.156, 86.480], ["M6", 18.956, 86.480],
  ["M6", 29.756, 86.480], ["M6", 40.556, 86.480], ["M6", 51.356, 86.480],
  ["M6", 62.156, 86.480], ["M6", 72.956, 86.480], ["M6", 83.756, 86.480],
  ["M6", 8.156, 87.440], ["M6", 18.956, 87.440], ["M6", 29.756, 87.440],
  ["M6", 40.556, 87.440], ["M6", 51.356, 87.440], ["M6", 62.156, 87.440],
  ["M6", 72.956, 87.440], ["M6", 83.756, 87.440], ["M6", 8.156, 88.400],
  ["M6", 18.956, 88.400], ["M6", 29.756, 88.400], ["M6", 40.556, 88.400],
  ["M6", 51.356, 88.400], ["M6", 62.156, 88.400], ["M6", 72.956, 88.400],
  ["M6", 83.756, 88.400]
]
sources.VSS = [
  ["M6", 8.796, 1.104], ["M6", 19.596, 1.104], ["M6", 30.396, 1.104],
  ["M6", 41.196, 1.104], ["M6", 51.996, 1.104], ["M6", 62.796, 1.104],
  ["M6", 73.596, 1.104], ["M6", 84.396, 1.104], ["M6", 8.796, 2.064],
  ["M6", 19.596, 2.064], ["M6", 30.396, 2.064], ["M6", 41.196, 2.064],
  ["M6", 51.996, 2.064], ["M6", 62.796, 2.064], ["M6", 73.596, 2.064],
  ["M6", 84.396, 2.064], ["M6", 8.796, 3.024], ["M6", 19.596, 3.024],
  ["M6", 30.396, 3.024], ["M6", 41.196, 3.024], ["M6", 51.996, 3.024],
  ["M6", 62.796, 3.024], ["M6", 73.596, 3.024], ["M6", 84.396, 3.024],
  ["M6", 8.796, 3.984], ["M6", 19.596, 3.984], ["M6", 30.396, 3.984],
  ["M6", 41.196, 3.984], ["M6", 51.996, 3.984], ["M6", 62.796, 3.984],
  ["M6", 73.596, 3.984], ["M6", 84.396, 3.984], ["M6", 8.796, 4.944],
  ["M6", 19.596, 4.944], ["M6", 30.396, 4.944], ["M6", 41.196, 4.944],
  ["M6", 51.996, 4.944], ["M6", 62.796, 4.944], ["M6", 73.596, 4.944],
  ["M6", 84.396, 4.944], ["M6", 8.796, 5.904], ["M6", 19.596, 5.904],
  ["M6", 30.396, 5.904], ["M6", 41.196, 5.904], ["M6", 51.996, 5.904],
  ["M6", 62.796, 5.904], ["M6", 73.596, 5.904], ["M6", 84.396, 5.904],
  ["M6", 8.796, 6.864], ["M6", 19.596, 6.864], ["M6", 30.396, 6.864],
  ["M6", 41.196, 6.864], ["M6", 51.996, 6.864], ["M6", 62.796, 6.864],
  ["M6", 73.596, 6.864], ["M6", 84.396, 6.864], ["M6", 8.796, 7.824],
  ["M6", 19.596, 7.824], ["M6", 30.396, 7.824], ["M6", 41.196, 7.824],
  ["M6", 51.996, 7.824], ["M6", 62.796, 7.824], ["M6", 73.596, 7.824],
  ["M6", 84.396, 7.824], ["M6", 8.796, 8.784], ["M6", 19.596, 8.784],
  ["M6", 30.396, 8.784], ["M6", 41.196, 8.784], ["M6", 51.996, 8.784],
  ["M6", 62.796, 8.784], ["M6", 73.596, 8.784], ["M6", 84.396, 8.784],
  ["M6", 8.796, 9.744], ["M6", 19.596, 9.744], ["M6", 30.396, 9.744],
  ["M6", 41.196, 9.744], ["M6", 51.996, 9.744], ["M6", 62.796, 9.744],
  ["M6", 73.596, 9.744], ["M6", 84.396, 9.744], ["M6", 8.796, 10.704],
  ["M6", 19.596, 10.704], ["M6", 30.396, 10.704], ["M6", 41.196, 10.704],
  ["M6", 51.996, 10.704], ["M6", 62.796, 10.704], ["M6", 73.596, 10.704],
  ["M6", 84.396, 10.704], ["M6", 8.796, 11.664], ["M6", 19.596, 11.664],
  ["M6", 30.396, 11.664], ["M6", 41.196, 11.664], ["M6", 51.996, 11.664],
  ["M6", 62.796, 11.664], ["M6", 73.596, 11.664], ["M6", 84.396, 11.664],
  ["M6", 8.796, 12.624], ["M6", 19.596, 12.624], ["M6", 30.396, 12.624],
  ["M6", 41.196, 12.624], ["M6", 51.996, 12.624], ["M6", 62.796, 12.624],
  ["M6", 73.596, 12.624], ["M6", 84.396, 12.624], ["M6", 8.796, 13.584],
  ["M6", 19.596, 13.584], ["M6", 30.396, 13.584], ["M6", 41.196, 13.584],
  ["M6", 51.996, 13.584], ["M6", 62.796, 13.584], ["M6", 73.596, 13.584],
  ["M6", 84.396, 13.584], ["M6", 8.796, 14.544], ["M6", 19.596, 14.544],
  ["M6", 30.396, 14.544], ["M6", 41.196, 14.544], ["M6", 51.996, 14.544],
  ["M6", 62.796, 14.544], ["M6", 73.596, 14.544], ["M6", 84.396, 14.544],
  ["M6", 8.796, 15.504], ["M6", 19.596, 15.504], ["M6", 30.396, 15.504],
  ["M6", 41.196, 15.504], ["M6", 51.996, 15.504], ["M6", 62.796, 15.504],
  ["M6", 73.596, 15.504], ["M6", 84.396, 15.504], ["M6", 8.796, 16.464],
  ["M6", 19.596, 16.464], ["M6", 30.396, 16.464], ["M6", 41.196, 16.464],
  ["M6", 51.996, 16.464], ["M6", 62.796, 16.464], ["M6", 73.596, 16.464],
  ["M6", 84.396, 16.464], ["M6", 8.796, 17.424], ["M6", 19.596, 17.424],
  ["M6", 30.396, 17.424], ["M6", 41.196, 17.424], ["M6", 51.996, 17.424],
  ["M6", 62.796, 17.424], ["M6", 73.596, 17.424], ["M6", 84.396, 17.424],
  ["M6", 8.796, 18.384], ["M6", 19.596, 18.384], ["M6", 30.396, 18.384],
  ["M6", 41.196, 18.384], ["M6", 51.996, 18.384], ["M6", 62.796, 18.384],
  ["M6", 73.596, 18.384], ["M6", 84.396, 18.384], ["M6", 8.796, 19.344],
  ["M6", 19.596, 19.344], ["M6", 30.396, 19.344], ["M6", 41.196, 19.344],
  ["M6", 51.996, 19.344], ["M6", 62.796, 19.344], ["M6", 73.596, 19.344],
  ["M6", 84.396, 19.344], ["M6", 8.796, 20.304], ["M6", 19.596, 20.304],
  ["M6", 30.396, 20.304], ["M6", 41.196, 20.304], ["M6", 51.996, 20.304],
  ["M6", 62.796, 20.304], ["M6", 73.596, 20.304], ["M6", 84.396, 20.304],
  ["M6", 8.796, 21.264], ["M6", 19.596, 21.264], ["M6", 30.396, 21.264],
  ["M6", 41.196, 21.264], ["M6", 51.996, 21.264], ["M6", 62.796, 21.264],
  ["M6", 73.596, 21.264], ["M6", 84.396, 21.264], ["M6", 8.796, 22.224],
  ["M6", 19.596, 22.224], ["M6", 30.396, 22.224], ["M6", 41.196, 22.224],
  ["M6", 51.996, 22.224], ["M6", 62.796, 22.224], ["M6", 73.596, 22.224],
  ["M6", 84.396, 22.224], ["M6", 8.796, 23.184], ["M6", 19.596, 23.184],
  ["M6", 30.396, 23.184], ["M6", 41.196, 23.184], ["M6", 51.996, 23.184],
  ["M6", 62.796, 23.184], ["M6", 73.596, 23.184], ["M6", 84.396, 23.184],
  ["M6", 8.796, 24.144], ["M6", 19.596, 24.144], ["M6", 30.396, 24.144],
  ["M6", 41.196, 24.144], ["M6", 51.996, 24.144], ["M6", 62.796, 24.144],
  ["M6", 73.596, 24.144], ["M6", 84.396, 24.144], ["M6", 8.796, 25.104],
  ["M6", 19.596, 25.104], ["M6", 30.396, 25.104], ["M6", 41.196, 25.104],
  ["M6", 51.996, 25.104], ["M6", 62.796, 25.104], ["M6", 73.596, 25.104],
  ["M6", 84.396, 25.104], ["M6", 8.796, 26.064], ["M6", 19.596, 26.064],
  ["M6", 30.396, 26.064], ["M6", 41.196, 26.064], ["M6", 51.996, 26.064],
  ["M6", 62.796, 26.064], ["M6", 73.596, 26.064], ["M6", 84.396, 26.064],
  ["M6", 8.796, 27.024], ["M6", 19.596, 27.024], ["M6", 30.396, 27.024],
  ["M6", 41.196, 27.024], ["M6", 51.996, 27.024], ["M6", 62.796, 27.024],
  ["M6", 73.596, 27.024], ["M6", 84.396, 27.024], ["M6", 8.796, 27.984],
  ["M6", 19.596, 27.984], ["M6", 30.396, 27.984], ["M6", 41.196, 27.984],
  ["M6", 51.996, 27.984], ["M6", 62.796, 27.984], ["M6", 73.596, 27.984],
  ["M6", 84.396, 27.984], ["M6", 8.796, 28.944], ["M6", 19.596, 28.944],
  ["M6", 30.396, 28.944], ["M6", 41.196, 28.944], ["M6", 51.996, 28.944],
  ["M6", 62.796, 28.944], ["M6", 73.596, 28.944], ["M6", 84.396, 28.944],
  ["M6", 8.796, 29.904], ["M6", 19.596, 29.904], ["M6", 30.396, 29.904],
  ["M6", 41.196, 29.904], ["M6", 51.996, 29.904], ["M6", 62.796, 29.904],
  ["M6", 73.596, 29.904], ["M6", 84.396, 29.904], ["M6", 8.796, 30.864],
  ["M6", 19.596, 30.864], ["M6", 30.396, 30.864], ["M6", 41.196, 30.864],
  ["M6", 51.996, 30.864], ["M6", 62.796, 30.864], ["M6", 73.596, 30.864],
  ["M6", 84.396, 30.864], ["M6", 8.796, 31.824], ["M6", 19.596, 31.824],
  ["M6", 30.396, 31.824], ["M6", 41.196, 31.824], ["M6", 51.996, 31.824],
  ["M6", 62.796, 31.824], ["M6", 73.596, 31.824], ["M6", 84.396, 31.824],
  ["M6", 8.796, 32.784], ["M6", 19.596, 32.784], ["M6", 30.396, 32.784],
  ["M6", 41.196, 32.784], ["M6", 51.996, 32.784], ["M6", 62.796, 32.784],
  ["M6", 73.596, 32.784], ["M6", 84.396, 32.784], ["M6", 8.796, 33.744],
  ["M6", 19.596, 33.744], ["M6", 30.396, 33.744], ["M6", 41.196, 33.744],
  ["M6", 51.996, 33.744], ["M6", 62.796, 33.744], ["M6", 73.596, 33.744],
  ["M6", 84.396, 33.744], ["M6", 8.796, 34.704], ["M6", 19.596, 34.704],
  ["M6", 30.396, 34.704], ["M6", 41.196, 34.704], ["M6", 51.996, 34.704],
  ["M6", 62.796, 34.704], ["M6", 73.596, 34.704], ["M6", 84.396, 34.704],
  ["M6", 8.796, 35.664], ["M6", 19.596, 35.664], ["M6", 30.396, 35.664],
  ["M6", 41.196, 35.664], ["M6", 51.996, 35.664], ["M6", 62.796, 35.664],
  ["M6", 73.596, 35.664], ["M6", 84.396, 35.664], ["M6", 8.796, 36.624],
  ["M6", 19.596, 36.624], ["M6", 30.396, 36.624], ["M6", 41.196, 36.624],
  ["M6", 51.996, 36.624], ["M6", 62.796, 36.624], ["M6", 73.596, 36.624],
  ["M6", 84.396, 36.624], ["M6", 8.796, 37.584], ["M6", 19.596, 37.584],
  ["M6", 30.396, 37.584], ["M6", 41.196, 37.584], ["M6", 51.996, 37.584],
  ["M6", 62.796, 37.584], ["M6", 73.596, 37.584], ["M6", 84.396, 37.584],
  ["M6", 8.796, 38.544], ["M6", 19.596, 38.544], ["M6", 30.396, 38.544],
  ["M6", 41.196, 38.544], ["M6", 51.996, 38.544], ["M6", 62.796, 38.544],
  ["M6", 73.596, 38.544], ["M6", 84.396, 38.544], ["M6", 8.796, 39.504],
  ["M6", 19.596, 39.504], ["M6", 30.396, 39.504], ["M6", 41.196, 39.504],
  ["M6", 51.996, 39.504], ["M6", 62.796, 39.504], ["M6", 73.596, 39.504],
  ["M6", 84.396, 39.504], ["M6", 8.796, 40.464], ["M6", 19.596, 40.464],
  ["M6", 30.396, 40.464], ["M6", 41.196, 40.464], ["M6", 51.996, 40.464],
  ["M6", 62.796, 40.464], ["M6", 73.596, 40.464], ["M6", 84.396, 40.464],
  ["M6", 8.796, 41.424], ["M6", 19.596, 41.424], ["M6", 30.396, 41.424],
  ["M6", 41.196, 41.424], ["M6", 51.996, 41.424], ["M6", 62.796, 41.424],
  ["M6", 73.596, 41.424], ["M6", 84.396, 41.424], ["M6", 8.796, 42.384],
  ["M6", 19.596, 42.384], ["M6", 30.396, 42.384], ["M6", 41.196, 42.384],
  ["M6", 51.996, 42.384], ["M6", 62.796, 42.384], ["M6", 73.596, 42.384],
  ["M6", 84.396, 42.384], ["M6", 8.796, 43.344], ["M6", 19.596, 43.344],
  ["M6", 30.396, 43.344], ["M6", 41.196, 43.344], ["M6", 51.996, 43.344],
  ["M6", 62.796, 43.344], ["M6", 73.596, 43.344], ["M6", 84.396, 43.344],
  ["M6", 8.796, 44.304], ["M6", 19.596, 44.304], ["M6", 30.396, 44.304],
  ["M6", 41.196, 44.304], ["M6", 51.996, 44.304], ["M6", 62.796, 44.304],
  ["M6", 73.596, 44.304], ["M6", 84.396, 44.304], ["M6", 8.796, 45.264],
  ["M6", 19.596, 45.264], ["M6", 30.396, 45.264], ["M6", 41.196, 45.264],
  ["M6", 51.996, 45.264], ["M6", 62.796, 45.264], ["M6", 73.596, 45.264],
  ["M6", 84.396, 45.264], ["M6", 8.796, 46.224], ["M6", 19.596, 46.224],
  ["M6", 30.396, 46.224], ["M6", 41.196, 46.224], ["M6", 51.996, 46.224],
  ["M6", 62.796, 46.224], ["M6", 73.596, 46.224], ["M6", 84.396, 46.224],
  ["M6", 8.796, 47.184], ["M6", 19.596, 47.184], ["M6", 30.396, 47.184],
  ["M6", 41.196, 47.184], ["M6", 51.996, 47.184], ["M6", 62.796, 47.184],
  ["M6", 73.596, 47.184], ["M6", 84.396, 47.184], ["M6", 8.796, 48.144],
  ["M6", 19.596, 48.144], ["M6", 30.396, 48.144], ["M6", 41.196, 48.144],
  ["M6", 51.996, 48.144], ["M6", 62.796, 48.144], ["M6", 73.596, 48.144],
  ["M6", 84.396, 48.144], ["M6", 8.796, 49.104], ["M6", 19.596, 49.104],
  ["M6", 30.396, 49.104], ["M6", 41.196, 49.104], ["M6", 51.996, 49.104],
  ["M6", 62.796, 49.104], ["M6", 73.596, 49.104], ["M6", 84.396, 49.104],
  ["M6", 8.796, 50.064], ["M6", 19.596, 50.064], ["M6", 30.396, 50.064],
  ["M6", 41.196, 50.064], ["M6", 51.996, 50.064], ["M6", 62.796, 50.064],
  ["M6", 73.596, 50.064], ["M6", 84.396, 50.064], ["M6", 8.796, 51.024],
  ["M6", 19.596, 51.024], ["M6", 30.396, 51.024], ["M6", 41.196, 51.024],
  ["M6", 51.996, 51.024], ["M6", 62.796, 51.024], ["M6", 73.596, 51.024],
  ["M6", 84.396, 51.024], ["M6", 8.796, 51.984], ["M6", 19.596, 51.984],
  ["M6", 30.396, 51.984], ["M6", 41.196, 51.984], ["M6", 51.996, 51.984],
  ["M6", 62.796, 51.984], ["M6", 73.596, 51.984], ["M6", 84.396, 51.984],
  ["M6", 8.796, 52.944], ["M6", 19.596, 52.944], ["M6", 30.396, 52.944],
  ["M6", 41.196, 52.944], ["M6", 51.996, 52.944], ["M6", 62.796, 52.944],
  ["M6", 73.596, 52.944], ["M6", 84.396, 52.944], ["M6", 8.796, 53.904],
  ["M6", 19.596, 53.904], ["M6", 30.396, 53.904], ["M6", 41.196, 53.904],
  ["M6", 51.996, 53.904], ["M6", 62.796, 53.904], ["M6", 73.596, 53.904],
  ["M6", 84.396, 53.904], ["M6", 8.796, 54.864], ["M6", 19.596, 54.864],
  ["M6", 30.396, 54.864], ["M6", 41.196, 54.864], ["M6", 51.996, 54.864],
  ["M6", 62.796, 54.864], ["M6", 73.596, 54.864], ["M6", 84.396, 54.864],
  ["M6", 8.796, 55.824], ["M6", 19.596, 55.824], ["M6", 30.396, 55.824],
  ["M6", 41.196, 55.824], ["M6", 51.996, 55.824], ["M6", 62.796, 55.824],
  ["M6", 73.596, 55.824], ["M6", 84.396, 55.824], ["M6", 8.796, 56.784],
  ["M6", 19.596, 56.784], ["M6", 30.396, 56.784], ["M6", 41.196, 56.784],
  ["M6", 51.996, 56.784], ["M6", 62.796, 56.784], ["M6", 73.596, 56.784],
  ["M6", 84.396, 56.784], ["M6", 8.796, 57.744], ["M6", 19.596, 57.744],
  ["M6", 30.396, 57.744], ["M6", 41.196, 57.744], ["M6", 51.996, 57.744],
  ["M6", 62.796, 57.744], ["M6", 73.596, 57.744], ["M6", 84.396, 57.744],
  ["M6", 8.796, 58.704], ["M6", 19.596, 58.704], ["M6", 30.396, 58.704],
  ["M6", 41.196, 58.704], ["M6", 51.996, 58.704], ["M6", 62.796, 58.704],
  ["M6", 73.596, 58.704], ["M6", 84.396, 58.704], ["M6", 8.796, 59.664],
  ["M6", 19.596, 59.664], ["M6", 30.396, 59.664], ["M6", 41.196, 59.664],
  ["M6", 51.996, 59.664], ["M6", 62.796, 59.664], ["M6", 73.596, 59.664],
  ["M6", 84.396, 59.664], ["M6", 8.796, 60.624], ["M6", 19.596, 60.624],
  ["M6", 30.396, 60.624], ["M6", 41.196, 60.624], ["M6", 51.996, 60.624],
  ["M6", 62.796, 60.624], ["M6", 73.596, 60.624], ["M6", 84.396, 60.624],
  ["M6", 8.796, 61.584], ["M6", 19.596, 61.584], ["M6", 30.396, 61.584],
  ["M6", 41.196, 61.584], ["M6", 51.996, 61.584], ["M6", 62.796, 61.584],
  ["M6", 73.596, 61.584], ["M6", 84.396, 61.584], ["M6", 8.796, 62.544],
  ["M6", 19.596, 62.544], ["M6", 30.396, 62.544], ["M6", 41.196, 62.544],
  ["M6", 51.996, 62.544], ["M6", 62.796, 62.544], ["M6", 73.596, 62.544],
  ["M6", 84.396, 62.544], ["M6", 8.796, 63.504], ["M6", 19.596, 63.504],
  ["M6", 30.396, 63.504], ["M6", 41.196, 63.504], ["M6", 51.996, 63.504],
  ["M6", 62.796, 63.504], ["M6", 73.596, 63.504], ["M6", 84.396, 63.504],
  ["M6", 8.796, 64.464], ["M6", 19.596, 64.464], ["M6", 30.396, 64.464],
  ["M6", 41.196, 64.464], ["M6", 51.996, 64.464], ["M6", 62.796, 64.464],
  ["M6", 73.596, 64.464], ["M6", 84.396, 64.464], ["M6", 8.796, 65.424],
  ["M6", 19.596, 65.424], ["M6", 30.396, 65.424], ["M6", 41.196, 65.424],
  ["M6", 51.996, 65.424], ["M6", 62.796, 65.424], ["M6", 73.596, 65.424],
  ["M6", 84.396, 65.424], ["M6", 8.796, 66.384], ["M6", 19.596, 66.384],
  ["M6", 30.396, 66.384], ["M6", 41.196, 66.384], ["M6", 51.996, 66.384],
  ["M6", 62.796, 66.384], ["M6", 73.596, 66.384], ["M6", 84.396, 66.384],
  ["M6", 8.796, 67.344], ["M6", 19.596, 67.344], ["M6", 30.396, 67.344],
  ["M6", 41.196, 67.344], ["M6", 51.996, 67.344], ["M6", 62.796, 67.344],
  ["M6", 73.596, 67.344], ["M6", 84.396, 67.344], ["M6", 8.796, 68.304],
  ["M6", 19.596, 68.304], ["M6", 30.396, 68.304], ["M6", 41.196, 68.304],
  ["M6", 51.996, 68.304], ["M6", 62.796, 68.304], ["M6", 73.596, 68.304],
  ["M6", 84.396, 68.304], ["M6", 8.796, 69.264], ["M6", 19.596, 69.264],
  ["M6", 30.396, 69.264], ["M6", 41.196, 69.264], ["M6", 51.996, 69.264],
  ["M6", 62.796, 69.264], ["M6", 73.596, 69.264], ["M6", 84.396, 69.264],
  ["M6", 8.796, 70.224], ["M6", 19.596, 70.224], ["M6", 30.396, 70.224],
  ["M6", 41.196, 70.224], ["M6", 51.996, 70.224], ["M6", 62.796, 70.224],
  ["M6", 73.596, 70.224], ["M6", 84.396, 70.224], ["M6", 8.796, 71.184],
  ["M6", 19.596, 71.184], ["M6", 30.396, 71.184], ["M6", 41.196, 71.184],
  ["M6", 51.996, 71.184], ["M6", 62.796, 71.184], ["M6", 73.596, 71.184],
  ["M6", 84.396, 71.184], ["M6", 8.796, 72.144], ["M6", 19.596, 72.144],
  ["M6", 30.396, 72.144], ["M6", 41.196, 72.144], ["M6", 51.996, 72.144],
  ["M6", 62.796, 72.144], ["M6", 73.596, 72.144], ["M6", 84.396, 72.144],
  ["M6", 8.796, 73.104], ["M6", 19.596, 73.104], ["M6", 30.396, 73.104],
  ["M6", 41.196, 73.104], ["M6", 51.996, 73.104], ["M6", 62.796, 73.104],
  ["M6", 73.596, 73.104], ["M6", 84.396, 73.104], ["M6", 8.796, 74.064],
  ["M6", 19.596, 74.064], ["M6", 30.396, 74.064], ["M6", 41.196, 74.064],
  ["M6", 51.996, 74.064], ["M6", 62.796, 74.064], ["M6", 73.596, 74.064],
  ["M6", 84.396, 74.064], ["M6", 8.796, 75.024], ["M6", 19.596, 75.024],
  ["M6", 30.396, 75.024], ["M6", 41.196, 75.024], ["M6", 51.996, 75.024],
  ["M6", 62.796, 75.024], ["M6", 73.596, 75.024], ["M6", 84.396, 75.024],
  ["M6", 8.796, 75.984], ["M6", 19.596, 75.984], ["M6", 30.396, 75.984],
  ["M6", 41.196, 75.984], ["M6", 51.996, 75.984], ["M6", 62.796, 75.984],
  ["M6", 73.596, 75.984], ["M6", 84.396, 75.984], ["M6", 8.796, 76.944],
  ["M6", 19.596, 76.944], ["M6", 30.396, 76.944], ["M6", 41.196, 76.944],
  ["M6", 51.996, 76.944], ["M6", 62.796, 76.944], ["M6", 73.596, 76.944],
  ["M6", 84.396, 76.944], ["M6", 8.796, 77.904], ["M6", 19.596, 77.904],
  ["M6", 30.396, 77.904], ["M6", 41.196, 77.904], ["M6", 51.996, 77.904],
  ["M6", 62.796, 77.904], ["M6", 73.596, 77.904], ["M6", 84.396, 77.904],
  ["M6", 8.796, 78.864], ["M6", 19.596, 78.864], ["M6", 30.396, 78.864],
  ["M6", 41.196, 78.864], ["M6", 51.996, 78.864], ["M6", 62.796, 78.864],
  ["M6", 73.596, 78.864], ["M6", 84.396, 78.864], ["M6", 8.796, 79.824],
  ["M6", 19.596, 79.824], ["M6", 30.396, 79.824], ["M6", 41.196, 79.824],
  ["M6", 51.996, 79.824], ["M6", 62.796, 79.824], ["M6", 73.596, 79.824],
  ["M6", 84.396, 79.824], ["M6", 8.796, 80.784], ["M6", 19.596, 80.784],
  ["M6", 30.396, 80.784], ["M6", 41.196, 80.784], ["M6", 51.996, 80.784],
  ["M6", 62.796, 80.784], ["M6", 73.596, 80.784], ["M6", 84.396, 80.784],
  ["M6", 8.796, 81.744], ["M6", 19.596, 81.744], ["M6", 30.396, 81.744],
  ["M6", 41.196, 81.744], ["M6", 51.996, 81.744], ["M6", 62.796, 81.744],
  ["M6", 73.596, 81.744], ["M6", 84.396, 81.744], ["M6", 8.796, 82.704],
  ["M6", 19.596, 82.704], ["M6", 30.396, 82.704], ["M6", 41.196, 82.704],
  ["M6", 51.996, 82.704], ["M6", 62.796, 82.704], ["M6", 73.596, 82.704],
  ["M6", 84.396, 82.704], ["M6", 8.796, 83.664], ["M6", 19.596, 83.664],
  ["M6", 30.396, 83.664], ["M6", 41.196, 83.664], ["M6", 51.996, 83.664],
  ["M6", 62.796, 83.664], ["M6", 73.596, 83.664], ["M6", 84.396, 83.664],
  ["M6", 8.796, 84.624], ["M6", 19.596, 84.624], ["M6", 30.396, 84.624],
  ["M6", 41.196, 84.624], ["M6", 51.996, 84.624], ["M6", 62.796, 84.624],
  ["M6", 73.596, 84.624], ["M6", 84.396, 84.624], ["M6", 8.796, 85.584],
  ["M6", 19.596, 85.584], ["M6", 30.396, 85.584], ["M6", 41.196, 85.584],
  ["M6", 51.996, 85.584], ["M6", 62.796, 85.584], ["M6", 73.596, 85.584],
  ["M6", 84.396, 85.584], ["M6", 8.796, 86.544], ["M6", 19.596, 86.544],
  ["M6", 30.396, 86.544], ["M6", 41.196, 86.544], ["M6", 51.996, 86.544],
  ["M6", 62.796, 86.544], ["M6", 73.596, 86.544], ["M6", 84.396, 86.544],
  ["M6", 8.796, 87.504], ["M6", 19.596, 87.504], ["M6", 30.396, 87.504],
  ["M6", 41.196, 87.504], ["M6", 51.996, 87.504], ["M6", 62.796, 87.504],
  ["M6", 73.596, 87.504], ["M6", 84.396, 87.504], ["M6", 8.796, 88.464],
  ["M6", 19.596, 88.464], ["M6", 30.396, 88.464], ["M6", 41.196, 88.464],
  ["M6", 51.996, 88.464], ["M6", 62.796, 88.464], ["M6", 73.596, 88.464],
  ["M6", 84.396, 88.464]
]
