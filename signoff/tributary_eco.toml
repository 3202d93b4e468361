include = ["signoff/tributary.limits.toml", "signoff/power_sources.toml"]
name = "tributary-eco"
design = "eco/design.json"
# a flat block of about 100,000 cells with seven macros
patience = 3

[files]
synth = "build/eco/1_synth/tributary.v"
odb = "build/eco/final/tributary.odb"
gds = "build/eco/final/tributary.gds"

# the ECO of release 1.1 on the routed database of release 1.0.1
[frozen]
start = "build/flow/6_final/tributary.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # removed: the gates of the old D cones of access_rdata[2], access_rdata[14], dac_i[13]
    # and dac_q[13] and the wire buffers on them, which the new cones leave without a load
    "_157543_", "_157542_", "_157545_", "_157544_", "_137264_", "_137263_", "_137262_", "_137261_",
    "wire2345", "_137260_", "_137259_", "_137256_", "wire4349", "wire4350", "wire4351", "wire4352",
    "wire4353", "wire4354", "_137254_", "wire6760", "_137253_", "_136615_", "_136614_", "wire2115",
    "_136613_", "_136612_", "_136611_", "_136608_", "wire4931", "wire4932", "wire4933", "wire4934",
    "wire4935", "wire4936", "wire4937", "wire4938", "wire4939", "wire4940", "wire4941", "wire4942",
    "wire4943", "wire4944", "wire4945", "_136606_", "wire6794", "_136605_",
    # added: the three new flip-flops, clocked from existing clk_core leaves
    "core_registers.control[2]_reg", "core_registers.offset_binary_reg", "core_registers.format_reg",
]
reason = "release 1.1 adds CONTROL bit 2, its epoch-load copy and the output stage's format copy as three scan flip-flops, and replaces the D cones of dac_i[13], dac_q[13] and the read data bits 2 and 14; the cells listed are those that the change removes or adds"

# the change's own bounds, from the patch stage's size: 36 cells in the new cones
# (3 flip-flops, 33 gates) and 46 cells left dead in the old ones, on 121 nets
# added: the 36 cone cells and at most two repair cells (buffer, hold buffer or diode)
# on each of the 33 new gate outputs
[[goal]]
figure = "cells_added"
max = 100

# removed: the 46 dead cells; repair removes none
[[goal]]
figure = "cells_removed"
max = 46

# resized: released cells that drive the new cones, each sized only in its place
[[goal]]
figure = "cells_resized"
max = 25

# moved: none, since every released cell is locked while the new ones are placed
[[goal]]
figure = "cells_moved"
max = 0

# rerouted: the 121 changed nets, two nets for each repair cell, and the ten clock
# trunk nets, which are routed again with their rule after each incremental route
[[goal]]
figure = "nets_rerouted"
max = 400

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's LEF has no antenna values; the flow's copy gives each input a gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.v"]
lef = "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM's Liberty limits input transition on these pins to 0.04 ns, which no cell of the library meets; the SDC holds them to 0.75 ns"

[power]
workload = "test=workload"

# write pointers, overflow toggles and writer activity into clk_core
[[crossing]]
scheme = "synchroniser"
from = ["chip_crossing.link.pointer_sync.d[*]_reg", "chip_crossing.link.overflow_toggle_reg", "chip_crossing.link.write_active_reg",
        "obs_crossing.link.pointer_sync.d[*]_reg", "obs_crossing.link.overflow_toggle_reg", "obs_crossing.link.write_active_reg"]
to = ["chip_crossing.link.pointer_sync.stage[*]_reg", "obs_crossing.link.pointer_sync.stage[*]_reg"]
stages = 3
reason = "the Johnson-coded write pointer changes one bit per push and the overflow toggle and writer activity change at most once per clk_chip or clk_obs cycle, so each bit crosses alone through three flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["chip_crossing.link.write_active_reg", "obs_crossing.link.write_active_reg"]
to = ["chip_crossing.link.idle_sync.stage[*]_reg", "obs_crossing.link.idle_sync.stage[*]_reg"]
reason = "the writer's reset or clear reaches the read side through two flip-flops, one stage fewer than the pointer, so the read side learns of that reset no later than of the pointer change it causes"

# read pointers and reader state into the write clocks
[[crossing]]
scheme = "synchroniser"
from = ["chip_crossing.read_ptr[*]_reg"]
stages = 3
reason = "the Johnson-coded read pointer of the chip FIFO crosses to clk_chip through three flip-flops. A regular pop changes one of its bits, but the epoch pop loads the position after the flagged word and drops the older words, which changes several bits at one edge. A capture that mixes old and new bits is then either a position between the old and the new one or not a valid Johnson code (when all eight bits change, any position but the old one). Such a capture never equals the complemented write pointer, so the write side never sees a false full, and the true read pointer has only moved ahead"

[[crossing]]
scheme = "synchroniser"
from = ["obs_crossing.read_ptr[*]_reg"]
reason = "the Johnson-coded read pointer of the observation FIFO changes one bit per pop and crosses to clk_obs through two flip-flops, because a third stage would bring the write side to full"

[[crossing]]
scheme = "synchroniser"
from = ["chip_crossing.link.reader_ready_reg", "obs_crossing.link.reader_ready_reg"]
reason = "reader_ready is a level that rises once after the read side saw the writer cleared and falls only with the clk_core reset, and it reaches each write side through two flip-flops"

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["chip_crossing.words[*]_reg", "chip_crossing.epoch_flags[*]_reg"]
reason = "a chip FIFO word, epoch flag included, is read only from a slot that the synchronized write pointer shows as written, and it holds from its push until the read pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["obs_crossing.words[*]_reg"]
reason = "an observation FIFO word is taken into zr only when the synchronized write pointer shows the FIFO not empty, and it holds from its push until the read pointer has passed it"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_chip_n", "rst_obs_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer clocked by its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
modes = ["func"]
reason = "rst_cfg_n enters the data input of a two-flop synchronizer on clk_cfg, so both its assertion and its release reach the AXI slave at a clk_cfg edge"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_chip_n", "rst_obs_n"]
modes = ["shift"]
reason = "scan_mode holds every reset synchronizer output inactive, so in shift the asynchronous resets clear only their synchronizer flip-flops, whose outputs feed the scan chain through plain scan muxes"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flip-flop with a scan flip-flop and stitches the nine chains after global placement, and the RTL ties the chain outputs to 0"

# structure
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI4-Lite responses are OKAY (00) or SLVERR (10) only, so the low bit of each response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "address bits 1:0 are ignored, because every register and memory word is 32 bits wide"
