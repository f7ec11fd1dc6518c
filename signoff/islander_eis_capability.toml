# ===========================================================================
# islander_eis_capability.toml : sign-off of the base block with CAPABILITY
# ===========================================================================

include = ["signoff/islander_eis.limits.toml", "signoff/islander_eis_capability.soc_grid.toml"]
design  = "designs/islander_eis_capability.json"

[files]
synth = "build/islander_eis_capability/flow/synth/islander_eis.v"
def   = "build/islander_eis_capability/flow/12_capability.def"
gds   = "build/islander_eis_capability/flow/islander_eis.gds"

# ---------------------------------------------------------------- ECO
# The layout is the released block of release 1.2 with the capability ECO. The start is that
# block's routed DEF, rebuilt from the frozen scripts by make.
[frozen]
start  = "build/flow/11_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
          # gates of the old read multiplexer that fed only ack_rdata bits 0 and 1
          "u_config_registers._1697_", "u_config_registers._1698_", "u_config_registers._2522_",
          "u_config_registers._2523_", "u_config_registers._2576_", "u_config_registers._2577_",
          "u_config_registers._2578_", "u_config_registers._2592_", "u_config_registers._2615_",
          "u_config_registers._2616_", "u_config_registers._2617_", "u_config_registers._2618_",
          "u_config_registers._2619_", "u_config_registers._2620_", "u_config_registers._2621_",
          "u_config_registers._2662_", "u_config_registers._2729_", "u_config_registers._2730_",
          "u_config_registers._2731_", "u_config_registers._2756_", "u_config_registers._2780_",
          "u_config_registers._2781_", "u_config_registers._2809_", "u_config_registers._2810_",
          "u_config_registers._2820_", "u_config_registers._2873_", "u_config_registers._2874_",
          "u_config_registers._2875_", "u_config_registers._2882_", "u_config_registers._2883_",
          # inverters of roll_current bits 0 and 1 that fed only that multiplexer
          "u_roll_estimator._08465_", "u_roll_estimator._08466_"
         ]
reason = "the capability ECO rebuilds the read multiplexer of ack_rdata bits 0 and 1 from the patched synthesis; the start cells listed fed only the old one and are removed, and the block keeps its pins, outline, clock tree and placement"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
min    = 32
max    = 32

[[goal]]
figure = "cells_added"
max    = 156

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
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
to     = ["u_clk_reset.stage1_n"]
modes  = ["func"]
reason = "rst_n is asynchronous at the pin and enters its own two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage1_n"]
modes  = ["func"]
reason = "ring_rst_n is asynchronous at the pin and enters its own two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_ring.request", "u_register_ring.answer", "u_register_ring.core_reset_flag",
          "u_register_ring.core_reset_ack"]
reason = "the four-phase ring handshake and the clk reset indication cross through sync_2ff stages"

[[crossing]]
scheme = "qualified"
from   = ["u_register_ring.packet"]
reason = "the request's index and data are held from before the request rises until the answer returns, and the clk side takes them on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_ring.answer_data"]
to     = ["u_register_ring.packet"]
reason = "the answer data are held from before the answer rises until the request falls, and the node takes them on its synchronized answer"

# ---------------------------------------------------------------- hand-off views
[[rebuilt]]
committed = "views/islander_eis_capability/islander_eis.lef"
built     = "build/islander_eis_capability/views/islander_eis.lef"

[[rebuilt]]
committed = "views/islander_eis_capability/islander_eis_slow.lib"
built     = "build/islander_eis_capability/views/islander_eis_slow.lib"

[[rebuilt]]
committed = "views/islander_eis_capability/islander_eis_fast.lib"
built     = "build/islander_eis_capability/views/islander_eis_fast.lib"

[[rebuilt]]
committed = "views/islander_eis_capability/func_views.sdc"
built     = "build/islander_eis_capability/views/func_views.sdc"

[[rebuilt]]
committed = "views/islander_eis_capability/func.sdc"
built     = "build/islander_eis_capability/views/func.sdc"

[[rebuilt]]
committed = "views/islander_eis_capability/shift.sdc"
built     = "build/islander_eis_capability/views/shift.sdc"

[[rebuilt]]
committed = "views/islander_eis_capability/views.txt"
built     = "build/islander_eis_capability/views/views.txt"
