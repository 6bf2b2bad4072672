# Sign-off configuration of the block pfv after ECO 3 (short resets, the ring's
# reset flag, the memory test's stop with enable low and the TAP's update
# edge), a repair with new cells on the routed database of release 1.3
# The [frozen] table is generated from the patch (make eco3-frozen-update)
include = ["signoff/pfv_eco3.limits.toml", "signoff/pfv.sources.toml", "signoff/pfv_eco3.frozen.toml"]
name = "pfv_eco3"
design = "eco/design_eco3.json"

[files]
synth = "build/eco3/synth/pfv.v"
def = "build/eco3/route/pfv_routed.def"
gds = "build/eco3/gds/pfv.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pfv_eco3_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfv_eco3_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pfv_eco3_mbist.sdc"]

# SRAMs, with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["build/eco3/src/sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco3/src/sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco3/src/sim/macros/fakeram7_128x64.sv"]

# Clock-domain crossings
[[crossing]]
scheme = "other"
from = ["u_mbist.done_q", "u_rst_core.gate_q", "u_rst_core.out_q"]
to = ["u_tap.dr_q"]
reason = "bit 0 of MBIST_STATUS is the synchronized done ANDed with the engine's done, the port gate and the internal reset, each path bounded to one core period. The port gate falls as rst_n asserts and the internal reset on the second clk edge, both before the engine clears done and the fail bits on the third, and the gate rises again only with the internal reset, on the fourth edge after the release. A start is written on the falling tck edge in Update-DR, and done falls at least two tck edges before the next capture. Listed here first, as the earlier entries take the synchronizers of done and of the port gate. The bench run status_reset and its monitor check every capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req", "u_ring.u_port.ack", "u_ring.u_port.armed", "u_ring.u_port.reset_flag", "u_ring.reset_answer"]
reason = "four-phase handshakes between the ring and the core, the request's and that of the core's reset flag, each flag through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.gate_q", "u_rst_ring.gate_q"]
reason = "each domain's reset state is synchronized into the other, so a cut handshake is abandoned on both sides"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.ctrl_q[0]", "u_mbist.done_q"]
reason = "MBIST start from the TAP into the core, and done back to the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_read", "u_ring.req_space", "u_ring.req_addr", "u_ring.req_data"]
reason = "request fields are held under req and copied by a clock gate that the synchronized req enables"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_port.read_data"]
reason = "read data is held under ack and taken by the ring only after the synchronized ack"

[[crossing]]
scheme = "qualified"
from = ["u_tap.ctrl_q[1]", "u_tap.ctrl_q[2]", "u_tap.ctrl_q[3]"]
reason = "group select is held in the TAP and sampled by the engine only at the synchronized start"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_dfa_q", "u_mbist.fail_fbuf_q", "u_mbist.fail_rgt_q"]
reason = "fail bits are stable while the core's done is set, and the TAP captures them only under the synchronized done, which the core's done and reset port gate also gate"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each reset pin is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 clears the TAP asynchronously by trst_n, even with tck stopped. The chip holds TMS high while trst_n is released, so every TAP flop keeps its reset value at the first tck edge after it"

# Scan is added by the layout flow and is compared in functional mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement, and the RTL only declares the ports, with the outputs tied low"

# An ECO with new cells on the routed ECO 2 database, with the bounds derived
# in the specification's ECO 3 targets
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 110

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500
