# Macro sign-off configuration shared by the full run and the run with the kit's extra rules
include = "signoff/wrangel_rte.limits.toml"
design = "design.json"

# The die is about 6 mm2, so every tool gets three times its usual time
patience = 3

[files]
synth = "build/wrangel_rte/1_synth.v"
def = "build/wrangel_rte/14_eco.def"
gds = "build/wrangel_rte/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wrangel_rte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wrangel_rte_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wrangel_rte_capture.sdc"]

# The bench's models of the memories act as the kit's and check the memory test at their pins
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/tb_sram_2p_256x32.sv"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/tb_sram_1p_256x64.sv"

[[macro]]
name = "rte_tile"
lef = "build/rte_tile/rte_tile.lef"
gds = "build/rte_tile/final.gds"
lib = { slow = "build/rte_tile/rte_tile_slow.lib", typical = "build/rte_tile/rte_tile_typ.lib", fast = "build/rte_tile/rte_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches the chains after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB byte address ignores bits 1:0, as the interface gives it"

# The ready is cleared by the presetn port itself, so that a transfer is refused at once. Its release is not in step
# with pclk, and its input is high then for a transfer whose setup phase meets the first pclk edge after the release.
# Within the register's recovery or removal time the ready can settle late or rise one edge later. The master samples
# it only at the next edge, and the refusal has loaded the error and zero data, so the transfer ends with the error
# one cycle late and no data is wrong.
[[crossing]]
scheme = "other"
from = ["presetn"]
to = ["u_apb_slave.apb_pready"]
modes = ["func"]
reason = "reset by the port so that a transfer is refused at once; a late release delays a refusal by one cycle, and the master samples the ready only at the next edge, with the error and zero data already loaded"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_regs.acknowledge"]
reason = "four-phase APB handshake through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_address", "u_apb_slave.request_write", "u_apb_slave.request_wdata",
        "u_regs.response_rdata", "u_regs.response_error"]
reason = "held stable from before the request or acknowledge rises until the other side has seen it"
