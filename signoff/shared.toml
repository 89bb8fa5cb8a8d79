# what the three designs share where it is equal: the macros, the ports' driver and load,
# the ring and scan ports' budgets (fractions of the 20 ns and 10 ns clocks, equal in every
# design), scan insertion, the crossings and the netlist allowances; included by the
# 1.0 GHz tile (ssn_tile), its ECO (ssn_tile-sat) and the 1.1 GHz speed grade (ssn_tile_1100)

[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# every port sees a mid-size kit buffer and a short wire
[[timing.port]]
name = "*"
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 5

# in shift mode, ring ports keep half and scan ports 30% of the 10 ns clock
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# resets and the register-ring handshake
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each reset pin reaches only the first stage of its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["ring_request_reg", "ring_acknowledge_reg", "core_ready_reg", "core_ready_echo_reg", "ring_reset_n_reg"]
reason = "request, acknowledge, core ready, the node's echo of core ready and the ring domain's reset each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ring_request_write_reg", "ring_request_address[*]_reg", "ring_request_data[*]_reg"]
reason = "the ring payload is held while the request is high and copied in the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["ring_response_status[*]_reg", "ring_response_data[*]_reg"]
reason = "the core response is held while the acknowledge is high and copied in the ring node when the synchronized acknowledge rises"

# the ring chain's scan ports in functional mode: 30% of the 20 ns ring clock, as in shift
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[allow]]
what = "unread_input"
names = ["coef_data[52]", "coef_data[53]", "coef_data[54]", "coef_data[55]", "coef_data[59]"]
reason = "no coefficient-beat type defines bits 59 and 55 to 52, so synthesis drops their input flops"
