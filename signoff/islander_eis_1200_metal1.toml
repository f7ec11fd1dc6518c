# ===========================================================================
# islander_eis_1200_metal1.toml : sign-off of metal revision 1 on the 1.2 GHz grade
# ===========================================================================

include = ["signoff/islander_eis_1200.limits.toml", "signoff/islander_eis_1200_metal1.soc_grid.toml"]
design  = "designs/islander_eis_1200_metal1.json"

[files]
synth = "build/islander_eis_1200_metal1/flow/synth/islander_eis_1200.v"
def   = "build/islander_eis_1200_metal1/flow/12_metal1.def"
gds   = "build/islander_eis_1200_metal1/flow/islander_eis_1200.gds"

# ---------------------------------------------------------------- metal-only change
# The block is release 3.0's routed grade, rebuilt by make from its scripts, with the packer's
# completion flag cleared by an abort through two spare gates and bit 0 of the metal revision moved
# to its high tie cell. Cells, fill, placement and the base layers stay. The new wires use M1 to
# M5, and every layer from V7 up keeps the start's wires.
[frozen]
start  = "build/islander_eis_1200/flow/11_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal revision 1 of the grade rewires two spare gates and one revision tie cell of the released grade and reroutes only the nets that it changes"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The nets rerouted are the two new nets of the NAND2 and INV, the flag's released D net and the
# aborting flop's QN net that they tap, the spare group's tie net and bit 0's net. The low tie
# cell's former net has no wire.
[[goal]]
figure = "nets_rerouted"
min    = 6
max    = 6

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/islander_eis_1200/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/islander_eis_1200/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x21"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

# ---------------------------------------------------------------- port budgets beyond the locked ones
[[timing.port]]
name     = "scan_*"
modes    = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name   = "*clk"
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "*rst_n"
modes    = ["func"]
input_ns = [0.0, 0.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches join the ring_clk scan segment to the clk segment; they are transparent only in shift"

[[allow]]
what   = "constant_output"
names  = ["rd_axi_arid", "rd_axi_arlen", "rd_axi_arsize", "rd_axi_arburst", "rd_axi_arcache", "rd_axi_arprot",
          "wr_axi_awid", "wr_axi_awsize", "wr_axi_awburst", "wr_axi_awcache", "wr_axi_awprot",
          "wr_axi_awlen[2]", "wr_axi_awlen[3]", "wr_axi_awlen[4]", "wr_axi_awlen[5]", "wr_axi_awlen[6]", "wr_axi_awlen[7]",
          "wr_axi_wdata[120]", "wr_axi_wdata[121]", "wr_axi_wdata[122]", "wr_axi_wdata[123]",
          "wr_axi_wdata[124]", "wr_axi_wdata[125]", "wr_axi_wdata[126]", "wr_axi_wdata[127]"]
reason = "the interface fixes these AXI4 fields: one ID, single-beat reads, 16-byte INCR beats, bursts of at most four beats, and bits 127 to 120 of a beat zero"

[[allow]]
what   = "unread_input"
names  = ["rd_axi_rid", "rd_axi_rlast", "wr_axi_bid",
          "rd_axi_rdata[120]", "rd_axi_rdata[121]", "rd_axi_rdata[122]", "rd_axi_rdata[123]",
          "rd_axi_rdata[124]", "rd_axi_rdata[125]", "rd_axi_rdata[126]", "rd_axi_rdata[127]"]
reason = "one ID and single-beat reads make the IDs and rlast carry nothing, and bits 127 to 120 of a source beat hold no sample"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core.u_clk_reset.stage1_n"]
modes  = ["func"]
reason = "rst_n is asynchronous at the pin and enters its own two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_core.u_ring_reset.stage1_n"]
modes  = ["func"]
reason = "ring_rst_n is asynchronous at the pin and enters its own two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_register_ring.request", "u_core.u_register_ring.answer", "u_core.u_register_ring.core_reset_flag",
          "u_core.u_register_ring.core_reset_ack"]
reason = "the four-phase ring handshake and the clk reset indication cross through sync_2ff stages"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_register_ring.packet"]
reason = "the request's index and data are held from before the request rises until the answer returns, and the clk side takes them on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_register_ring.answer_data"]
to     = ["u_core.u_register_ring.packet"]
reason = "the answer data are held from before the answer rises until the request falls, and the node takes them on its synchronized answer"

# ---------------------------------------------------------------- hand-off views
[[rebuilt]]
committed = "views/islander_eis_1200_metal1/islander_eis_1200.lef"
built     = "build/islander_eis_1200_metal1/views/islander_eis_1200.lef"

[[rebuilt]]
committed = "views/islander_eis_1200_metal1/islander_eis_1200_slow.lib"
built     = "build/islander_eis_1200_metal1/views/islander_eis_1200_slow.lib"

[[rebuilt]]
committed = "views/islander_eis_1200_metal1/islander_eis_1200_fast.lib"
built     = "build/islander_eis_1200_metal1/views/islander_eis_1200_fast.lib"

[[rebuilt]]
committed = "views/islander_eis_1200_metal1/func_views.sdc"
built     = "build/islander_eis_1200_metal1/views/func_views.sdc"

[[rebuilt]]
committed = "views/islander_eis_1200_metal1/func.sdc"
built     = "build/islander_eis_1200_metal1/views/func.sdc"

[[rebuilt]]
committed = "views/islander_eis_1200_metal1/shift.sdc"
built     = "build/islander_eis_1200_metal1/views/shift.sdc"

[[rebuilt]]
committed = "views/islander_eis_1200_metal1/views.txt"
built     = "build/islander_eis_1200_metal1/views/views.txt"

# ---------------------------------------------------------------- released views
# The start is rebuilt from release 3.0's scripts, and its views must equal release 3.0's.
[[rebuilt]]
committed = "views/islander_eis_1200/islander_eis_1200.lef"
built     = "build/islander_eis_1200/views/islander_eis_1200.lef"

[[rebuilt]]
committed = "views/islander_eis_1200/islander_eis_1200_slow.lib"
built     = "build/islander_eis_1200/views/islander_eis_1200_slow.lib"

[[rebuilt]]
committed = "views/islander_eis_1200/islander_eis_1200_fast.lib"
built     = "build/islander_eis_1200/views/islander_eis_1200_fast.lib"

[[rebuilt]]
committed = "views/islander_eis_1200/func_views.sdc"
built     = "build/islander_eis_1200/views/func_views.sdc"

[[rebuilt]]
committed = "views/islander_eis_1200/func.sdc"
built     = "build/islander_eis_1200/views/func.sdc"

[[rebuilt]]
committed = "views/islander_eis_1200/shift.sdc"
built     = "build/islander_eis_1200/views/shift.sdc"

[[rebuilt]]
committed = "views/islander_eis_1200/views.txt"
built     = "build/islander_eis_1200/views/views.txt"
