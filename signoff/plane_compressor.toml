# plane_compressor sign-off
include = "signoff/plane_compressor.limits.toml"
design = "design.json"

# The final views are the hold ECO's (9_eco); -D final=8_eco, 7_eco or
# 6_final judges those before it
[vars]
final = "9_eco"

[files]
synth = "build/synth/plane_compressor.v"
odb = "build/flow/$final.odb"
gds = "build/flow/$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/plane_compressor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plane_compressor_shift.sdc"]

# The run-time copy has the kit's timing and no power, so that each macro
# counts the specification's 2.0 mW alone. make macros builds it.
[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/macros/fakeram_256x64.lib", typical = "build/macros/fakeram_256x64.lib", fast = "build/macros/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.v"]

# Scan ports in functional mode
# The specification times them in shift alone. Here the parent holds the
# inputs and ignores the outputs, and the project gives them half the
# period of their chain's clock.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 50.0]
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after floorplan and stitches the chains after global placement"

# Requests and acknowledges of the two four-phase handshakes
[[crossing]]
scheme = "synchroniser"
from = ["fabric.regs.clear_request_reg", "fabric.regs.snapshot_request_reg"]
reason = "clear and snapshot requests from hclk, each into a sync_cell on clk"

[[crossing]]
scheme = "synchroniser"
from = ["fabric.clear_crossing.clear_ack_reg", "fabric.snapshot_crossing.snapshot_ack_reg"]
reason = "clear and snapshot acknowledges from clk, each into a sync_cell on hclk"

# Core status
[[crossing]]
scheme = "synchroniser"
from = ["clear.configured_reg"]
reason = "CONFIGURED from clk into a sync_cell on hclk"

# Data held across the handshakes
[[crossing]]
scheme = "qualified"
from = ["fabric.regs.clear_base_hold[*]_reg", "fabric.regs.clear_size_hold[*]_reg"]
reason = "region base and size, held in hclk before the request rises and sampled in clk on its synchronized rise"

[[crossing]]
scheme = "qualified"
from = ["fabric.snapshot_crossing.snapshot_items[*]_reg", "fabric.snapshot_crossing.snapshot_words[*]_reg", "fabric.snapshot_crossing.snapshot_dropped[*]_reg"]
reason = "counter snapshot, held in clk before the acknowledge rises and copied and compared in hclk on its synchronized rise"

# Ports that the specification fixes or ignores
[[allow]]
what = "constant_output"
names = ["ahb_resp"]
reason = "the slave answers every transfer OKAY, so HRESP is tied low"

[[allow]]
what = "constant_output"
names = ["wr_addr[0]", "wr_addr[1]", "wr_addr[2]", "wr_addr[3]", "wr_addr[4]"]
reason = "words are 32-byte aligned, so the low five address bits are zero"

[[allow]]
what = "unread_input"
names = ["setup_data[397]", "setup_data[398]", "setup_data[399]"]
reason = "the item format leaves these bits zero and the block ignores them"

[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_size"]
reason = "every access reads or writes the whole word register, so the byte address and HSIZE are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_wdata[1]", "ahb_wdata[2]", "ahb_wdata[3]", "ahb_wdata[4]"]
reason = "no register has a writable bit there: BASE and SIZE drop bits 4 to 0, and the other registers use bit 0 alone"

# Feed points for the IR drop
# The parent's bumps are modelled as the M9 strap points under a 16 um pad at a
# 50 um pitch on each rail. make power-sources writes them from the grid.
# Feed points, written by scripts/power_sources.py from the grid; do not edit
# Bumps of each rail at a 50 um pitch, VDD from (25, 25) um
# and VSS half a pitch east of it. Each 16 um pad feeds the M9
# straps of its rail that pass under it, at its centre and 6 um either side.
[power]
mode = "func"
sources.VDD = [["M9", 27.98, 19.0], ["M9", 27.98, 25.0], ["M9", 27.98, 31.0], ["M9", 17.18, 19.0], ["M9", 17.18, 25.0], ["M9", 17.18, 31.0], ["M9", 81.98, 19.0], ["M9", 81.98, 25.0], ["M9", 81.98, 31.0], ["M9", 71.18, 19.0], ["M9", 71.18, 25.0], ["M9", 71.18, 31.0], ["M9", 125.18, 19.0], ["M9", 125.18, 25.0], ["M9", 125.18, 31.0], ["M9", 171.08, 19.0], ["M9", 171.08, 25.0], ["M9", 171.08, 31.0], ["M9", 27.98, 69.0], ["M9", 27.98, 75.0], ["M9", 27.98, 81.0], ["M9", 17.18, 69.0], ["M9", 17.18, 75.0], ["M9", 17.18, 81.0], ["M9", 81.98, 69.0], ["M9", 81.98, 75.0], ["M9", 81.98, 81.0], ["M9", 71.18, 69.0], ["M9", 71.18, 75.0], ["M9", 71.18, 81.0], ["M9", 125.18, 69.0], ["M9", 125.18, 75.0], ["M9", 125.18, 81.0], ["M9", 171.08, 69.0], ["M9", 171.08, 75.0], ["M9", 171.08, 81.0], ["M9", 27.98, 119.0], ["M9", 27.98, 125.0], ["M9", 27.98, 131.0], ["M9", 17.18, 119.0], ["M9", 17.18, 125.0], ["M9", 17.18, 131.0], ["M9", 81.98, 119.0], ["M9", 81.98, 125.0], ["M9", 81.98, 131.0], ["M9", 71.18, 119.0], ["M9", 71.18, 125.0], ["M9", 71.18, 131.0], ["M9", 125.18, 119.0], ["M9", 125.18, 125.0], ["M9", 125.18, 131.0], ["M9", 171.08, 119.0], ["M9", 171.08, 125.0], ["M9", 171.08, 131.0]]
sources.VSS = [["M9", 57.78, 19.0], ["M9", 57.78, 25.0], ["M9", 57.78, 31.0], ["M9", 46.98, 19.0], ["M9", 46.98, 25.0], ["M9", 46.98, 31.0], ["M9", 100.98, 19.0], ["M9", 100.98, 25.0], ["M9", 100.98, 31.0], ["M9", 154.98, 19.0], ["M9", 154.98, 25.0], ["M9", 154.98, 31.0], ["M9", 144.18, 19.0], ["M9", 144.18, 25.0], ["M9", 144.18, 31.0], ["M9", 57.78, 69.0], ["M9", 57.78, 75.0], ["M9", 57.78, 81.0], ["M9", 46.98, 69.0], ["M9", 46.98, 75.0], ["M9", 46.98, 81.0], ["M9", 100.98, 69.0], ["M9", 100.98, 75.0], ["M9", 100.98, 81.0], ["M9", 154.98, 69.0], ["M9", 154.98, 75.0], ["M9", 154.98, 81.0], ["M9", 144.18, 69.0], ["M9", 144.18, 75.0], ["M9", 144.18, 81.0], ["M9", 57.78, 119.0], ["M9", 57.78, 125.0], ["M9", 57.78, 131.0], ["M9", 46.98, 119.0], ["M9", 46.98, 125.0], ["M9", 46.98, 131.0], ["M9", 100.98, 119.0], ["M9", 100.98, 125.0], ["M9", 100.98, 131.0], ["M9", 154.98, 119.0], ["M9", 154.98, 125.0], ["M9", 154.98, 131.0], ["M9", 144.18, 119.0], ["M9", 144.18, 125.0], ["M9", 144.18, 131.0]]
# End of feed points
