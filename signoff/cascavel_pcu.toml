include = ["signoff/cascavel_pcu.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# Extraction, flat timing and the decks run long at 160,000 cells.
patience = 3

[files]
synth = "build/flow/results/asap7/cascavel_pcu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cascavel_pcu/base/6_final.odb"
gds = "build/flow/results/asap7/cascavel_pcu/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The scan ports are added to the RTL for test, so the specification gives them no budget.
# The functional SDC times them as the other ports of their domain, with scan_en at 0.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]",
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan, are stitched into chains before the clock tree and relinked by clock leaf after it"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer in its own domain; cfg_rst_n also through one in the core domain, which holds off the register bridge's core side"

[[crossing]]
scheme = "synchroniser"
from = ["bridge.request", "bridge.acknowledge"]
reason = "four-phase handshake of the register bridge, each level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["bridge.held_write", "bridge.held_address", "bridge.held_write_data"]
reason = "held from before the request rises until the acknowledge is seen, and taken into the core only as the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["bridge.read_hold"]
reason = "written before the acknowledge rises and held until the request falls, and taken into reg_rdata only as the synchronized acknowledge rises"
