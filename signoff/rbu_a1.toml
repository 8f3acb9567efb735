include = ["signoff/rbu.limits.toml", "signoff/bumps.toml"]
design = "designs/rbu_a1.json"

# The level's build folder; a trial layout is judged with -D flow=FOLDER.
[vars]
flow = "flow"

[files]
synth = "build/rbu_a1/synth/rbu.v"
def = "build/rbu_a1/$flow/final.def"
gds = "build/rbu_a1/$flow/final.gds"

# FROZEN
# The metal revision starts from rbu_a0's final routed database, fill included, which rbu_a0's own flow rebuilds.
# Only wires and vias below the supply layers may change: every cell of the base stays as and where it is, fill
# too, and M8, M9 and the vias V7 and V8 keep every shape. The spares that the revision uses and the pins where it
# cuts in change their connections, which base_layers allows. Sign-off's cells_added read 1 on run fn-a1-frozen
# while the DEF's components equalled the base's one for one, so that figure has no goal here.
[frozen]
start = "build/rbu_a0/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# POWER
# The goal of rbu_lp, whose sources the metal revision takes.
[[goal]]
figure = "power_mw"
max = 270

# RELEASED VIEWS
# The abstract views of the level, in views/ under its own names.
[[rebuilt]]
committed = "views/rbu_a1.lef"
built = "build/rbu_a1/views/rbu.lef"

[[rebuilt]]
committed = "views/rbu_a1_pins.csv"
built = "build/rbu_a1/views/rbu_pins.csv"

[[rebuilt]]
committed = "views/rbu_a1_slow.lib"
built = "build/rbu_a1/views/rbu_slow.lib"

[[rebuilt]]
committed = "views/rbu_a1_typical.lib"
built = "build/rbu_a1/views/rbu_typical.lib"

[[rebuilt]]
committed = "views/rbu_a1_fast.lib"
built = "build/rbu_a1/views/rbu_fast.lib"

[[rebuilt]]
committed = "views/rbu_a1_func.sdc"
built = "build/rbu_a1/views/rbu_func.sdc"

[[rebuilt]]
committed = "views/rbu_a1_shift.sdc"
built = "build/rbu_a1/views/rbu_shift.sdc"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# PORT BUDGETS OF THE SCAN PORTS IN FUNCTIONAL MODE
# The specification budgets the scan ports in shift mode only. In functional mode scan_out carries the last
# flop of each chain and scan_in reaches no timed path, so they keep the shift budget's share of the period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# MODES
# Both modes read one SDC, which branches on SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/rbu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbu.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "AHB reset pin, asserted asynchronously and released through u_ahb_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.released*", "u_ahb_reset.released*"]
reason = "each domain's reset reaches the other through an rbu_sync, so that either reset clears both ends of the handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.host_request*", "u_regs.host_acknowledge*"]
reason = "four-phase request and acknowledge of a core register access"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.status_bits*"]
reason = "sticky status levels that raise irq in the hclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.host_address*", "u_ahb.host_write*", "u_ahb.host_wdata*"]
reason = "loaded before the request rises and held until it falls; the core reads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.host_rdata*"]
reason = "loaded when a request is served and held until the next one; the hclk side takes it only on the synchronized acknowledge"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hwdata[7]", "hwdata[15]", "hwdata[17]", "hwdata[18]", "hwdata[19]",
         "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]"]
reason = "the slave takes word accesses only, so hsize and the byte address are not decoded, and htrans[0] (SEQ or NONSEQ) changes nothing; the hwdata bits are those that no register field stores"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after the floorplan; the RTL ties scan_out low until then"
