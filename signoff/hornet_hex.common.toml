# ports, macros, crossings and inserted logic, the same in both revisions

# shift budgets
# the functional ports keep their functional shares of the 50 ns tester period
# while the chains shift, so that no port is left unconstrained
[[timing.port]]
name = ["cmd_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["rast_*"]
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# the chain ends get 40% of the period each way, as the command port does.
# In shift 20 ns covers a route from the south edge to any chain end and
# leaves the tester the rest of the cycle for its own skew; in func the
# ports are idle and keep the same share of the core period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# macros
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through u_reset_core"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset pin, asserted asynchronously and released through u_reset_ring"

[[crossing]]
scheme = "static"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "both resets are held high while the chains shift, and scan_mode routes the pins past the reset synchronizers to every flop"

# register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
reason = "ring request to the core through u_ring.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge", "u_ring.ready"]
reason = "core acknowledge and ready flag to the ring through u_ring.u_acknowledge_sync and u_ring.u_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_*"]
reason = "access address, write flag and data, loaded with the request and held until the acknowledge returns, and read by the core only after u_ring.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.read_hold", "u_ring.error_hold"]
reason = "loaded with the acknowledge and held until the request falls, and read by the ring only after u_ring.u_acknowledge_sync"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops with scan flops and stitches the chains after placement, so the synthesized netlist has the scan ports unconnected"

# constant and unread ports
[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "fixed AXI fields: 8-byte beats, INCR bursts, normal non-cacheable bufferable, data access (interface.rst, AXI read port)"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "every burst starts on an 8-byte word and holds one to four beats, so the low address bits and the upper length bits are always zero"

[[allow]]
what = "constant_output"
names = ["rast_band[3]", "rast_band[4]"]
reason = "the band index has five bits for up to 24 bands, and BANDS = 8 uses the lower three"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"]
reason = "OKAY and EXOKAY are good and SLVERR and DECERR bad, which RRESP[1] alone tells apart, and command bits 127:125 are reserved (interface.rst)"

# the pin order view, committed for the chip's floorplan, equals the rebuilt one
[[rebuilt]]
committed = "views/hornet_hex.pins"
built = "$build/views/hornet_hex.pins"
