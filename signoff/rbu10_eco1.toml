include = ["signoff/rbu10.limits.toml", "signoff/bumps_rbu10.toml"]
design = "designs/rbu10_eco1.json"

# The ECO's build folder; a trial layout is judged with -D flow=FOLDER.
[vars]
flow = "flow"

[files]
synth = "build/rbu10_eco1/synth/rbu10.v"
def = "build/rbu10_eco1/$flow/final.def"
gds = "build/rbu10_eco1/$flow/final.gds"

# FROZEN
# The patch starts from rbu10's released routed database before fill, which rbu10's own flow rebuilds. Ports,
# pins, outline, the place of every start cell, the clock tree and the M8 and M9 mesh must stay as they are.
[frozen]
start = "build/rbu10/flow/8_4_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["_074860_", "_054681_", "_054690_", "_054691_", "_054692_", "_054693_", "_054694_", "_075627_", "_054682_",
          "_054695_", "_054696_", "_054697_", "_054698_", "_054683_", "_075583_", "_054684_", "_054685_", "_054686_",
          "_054687_", "_054688_", "_054689_", "rebuffer3228", "_054680_", "_054679_",
          "u_rbu.u_ahb.write_wait[0]$_DFFE_PP_", "u_rbu.u_ahb.write_wait[1]$_DFFE_PP_"]
reason = "the patch removes the gates of the changed registers' old cones, which drive nothing once the new cones are in, and adds two flops to the hclk tree and chain 15"

# FROZEN FIGURES
# No start cell moves. The cells that the ECO adds and removes are those that its record derives from the patch
# and repair reports (runs/eco1.rst).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 24

[[goal]]
figure = "cells_added"
max = 2083

# RELEASED VIEWS
# The abstract views of the ECO, in views/ under eco1 names.
[[rebuilt]]
committed = "views/rbu10_eco1.lef"
built = "build/rbu10_eco1/views/rbu10.lef"

[[rebuilt]]
committed = "views/rbu10_eco1_pins.csv"
built = "build/rbu10_eco1/views/rbu10_pins.csv"

[[rebuilt]]
committed = "views/rbu10_eco1_slow.lib"
built = "build/rbu10_eco1/views/rbu10_slow.lib"

[[rebuilt]]
committed = "views/rbu10_eco1_typical.lib"
built = "build/rbu10_eco1/views/rbu10_typical.lib"

[[rebuilt]]
committed = "views/rbu10_eco1_fast.lib"
built = "build/rbu10_eco1/views/rbu10_fast.lib"

[[rebuilt]]
committed = "views/rbu10_eco1_func.sdc"
built = "build/rbu10_eco1/views/rbu10_func.sdc"

[[rebuilt]]
committed = "views/rbu10_eco1_shift.sdc"
built = "build/rbu10_eco1/views/rbu10_shift.sdc"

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
reason = "core reset pin, asserted asynchronously and released through u_rbu.u_core_reset"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "AHB reset pin, asserted asynchronously and released through u_rbu.u_ahb_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_rbu.u_core_reset.released*", "u_rbu.u_ahb_reset.released*"]
reason = "each domain's reset reaches the other through an rbu_sync, so that either reset clears both ends of the handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_rbu.u_ahb.host_request*", "u_rbu.u_regs.host_acknowledge*"]
reason = "four-phase request and acknowledge of a core register access"

[[crossing]]
scheme = "synchroniser"
from = ["u_rbu.u_regs.status_bits*"]
reason = "sticky status levels that raise irq in the hclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_rbu.u_ahb.host_address*", "u_rbu.u_ahb.host_write*", "u_rbu.u_ahb.host_wdata*"]
reason = "loaded before the request rises and held until it falls; the core reads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_rbu.u_regs.host_rdata*"]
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
