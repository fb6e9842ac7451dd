# Salmonberry-RXE release 1.1 sign-off configuration
# Release 1.1 is laid out by a run of the flow from the patched copy that make release-src writes, and closed by a
# stage of its own (release/5_5_cones.tcl). The limits are release 1.0's.
include = ["signoff/rxe.limits.toml", "signoff/rxe.power.toml"]
name = "rxe-1.1"
design = "build/release/src/design.json"

# Flow results, with the final layout from the closing stage's folder; -D flow=FOLDER -D close=FOLDER judge
# another build
[vars]
flow = "build/release/flow"
close = "build/release/close"

[files]
synth = "$flow/1_synth.v"
odb = "$close/6_final.odb"
gds = "$close/6_final.gds"

# Macros with own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/model/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/model/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/model/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rxe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_shift.sdc"]

# Clock and reset pins in functional mode
[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan ports in functional mode, where the stitched chains make them timed paths: half a period each side on clk,
# and half of reg_clk's for the reg_clk chain
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan shift at 10 ns, every port half a period each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan, stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches eight chains after global placement"

# Clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.acknowledge_level"]
reason = "request and acknowledge cross as levels through two-flop synchronizers, each way once a transfer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_address", "u_reg_port.access_write", "u_reg_port.access_wdata"]
reason = "address, write enable and data are held steady from before the request rises until the acknowledge falls, and are read only once the synchronized request says so"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_rdata"]
reason = "read data are written only by an access, which needs the acknowledge low and no main reset, and are captured while the synchronized acknowledge and the request level are high. The acknowledge stays high through a main reset and falls only after the request level has fallen."

# Resets enter through their synchronizers in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and reaches only its two-flop synchronizers, one on clk and one on reg_clk for reg_rst_n"

# Store byte offsets
[[allow]]
what = "unread_input"
names = ["st_addr[0]", "st_addr[1]", "st_addr[2]", "st_addr[3]", "st_addr[4]"]
reason = "a store beat covers 32 bytes of a 64-byte line, so the offset bits below the beat select are ignored by the specification"

# Register-port address and write data bits that no register uses
[[allow]]
what = "unread_input"
names = ["rg_addr[0]", "rg_addr[1]", "rg_wdata[3]", "rg_wdata[4]", "rg_wdata[5]", "rg_wdata[6]", "rg_wdata[7]", "rg_wdata[8]", "rg_wdata[9]", "rg_wdata[10]", "rg_wdata[11]", "rg_wdata[12]", "rg_wdata[13]", "rg_wdata[14]", "rg_wdata[15]", "rg_wdata[16]", "rg_wdata[17]", "rg_wdata[18]", "rg_wdata[19]", "rg_wdata[20]", "rg_wdata[21]", "rg_wdata[22]", "rg_wdata[23]", "rg_wdata[24]", "rg_wdata[25]", "rg_wdata[26]", "rg_wdata[27]", "rg_wdata[28]", "rg_wdata[29]", "rg_wdata[30]", "rg_wdata[31]"]
reason = "accesses are word aligned, and the only writable bits are ERROR[2:0], since a write to a counter clears it whatever its data"
