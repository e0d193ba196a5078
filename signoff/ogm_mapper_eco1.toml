include = "signoff/ogm_mapper.limits.toml"
name = "ogm_mapper-eco1"
design = "build/eco1/design.json"

# The patched copy's netlist, so equivalence and the RTL check prove the ECO layout against the new RTL.
[files]
synth = "build/eco1/synth/ogm_mapper.v"
def = "build/eco1/pnr/6_final.def"
gds = "build/eco1/pnr/6_final.gds"

# FROZEN
# The ECO starts from the release 1.0 routed database and keeps its ports, pins, outline, clock tree
# and placement.
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_050598_", "_050962_", "_055909_", "_055910_", "_055917_", "_079925_", "rebuffer14442", "rebuffer14443",
  "u_regs.command_pending*", "u_regs.overrun_wait*", "u_config.overrun_clear*", "spare_*_flop_*"]
reason = "the six gates and two inverters of the release's cones that the new logic replaces are removed; the new command, wait and pulse registers and the spare flip-flops are added sinks of the clock tree"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ogm_mapper_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ogm_mapper_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "outside pins, each sampled only by the first flop of its domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*config_req", "*config_ack", "*config_valid", "*status_req", "*status_ack"]
reason = "request, acknowledge and valid levels of the two four-phase handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*config_item", "*config_data", "*status_data"]
reason = "held while the request is high, and loaded on the other side only once the synchronized request shows"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched after placement; the RTL ties scan_out low and reads no scan_in"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["tri_tdata[100]", "tri_tdata[101]", "tri_tdata[102]", "tri_tdata[103]", "tri_tdata[112]", "tri_tdata[113]", "tri_tdata[114]", "tri_tdata[115]", "tri_tdata[116]", "tri_tdata[117]", "tri_tdata[118]", "tri_tdata[119]", "tri_tdata[120]", "tri_tdata[121]", "tri_tdata[122]", "tri_tdata[123]", "tri_tdata[124]", "tri_tdata[125]", "tri_tdata[126]", "tri_tdata[127]"]
reason = "reserved bits of the triangle beat, which the interface defines as ignored"

# ECO GOALS
# No release cell moves, and the cells added stay within twice the estimate in the specification
# (705 cells: 60 of new logic and 645 spare cells).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1410
