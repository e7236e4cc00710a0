include = ["signoff/gazelle_fpc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 6

[files]
synth = "build/flow/results/asap7/gazelle_fpc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/gazelle_fpc/eco_vt/6_final.odb"
gds = "build/flow/results/asap7/gazelle_fpc/eco_vt/6_final.gds"

# Modes, as the specification's mode table
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Our own models: the kit's fakeram ORs writes and its fakeregfile model has other ports
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

[power]
workload = "test=workload"
mode = "func"

# Code that no input reaches
[[coverage.exclude]]
module = "gazelle_bist_ctrl"
text = ["default: begin"]
reason = "state_q holds one of six named codes from reset on, and no assignment gives it codes 6 or 7"

[[coverage.exclude]]
module = "gazelle_bist_ctrl"
text = ["if (cycles_q != 16'hFFFF) begin"]
reason = "the count is cleared at each start and runs only through the fixed 5,144-cycle sequence, which no input can stall, so it never reaches FFFF"

[[coverage.exclude]]
module = "gazelle_reg_bridge"
text = ["default: begin"]
reason = "state_q holds one of three named codes from reset on, and no assignment gives it code 3"

# Lockup latches between reg_clk and clk flops on a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches hold the last reg_clk flop's bit for half a cycle where a scan chain passes to clk flops"

# Write data bits that no register keeps
[[allow]]
what = "unread_input"
names = ["reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map (interface, Registers) has no writable field above bit 2 with three lanes: ERROR clears with bits 1:0, BIST_START takes one bit a lane, a DROP_COUNT write clears whatever the data, and every other field is read-only or reads 0"

# Clock-domain crossings (interface, Register port and Resets)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset.meta_q"]
reason = "rst_n is asynchronous to clk; it clears the two-stage reset synchroniser at once and is released through it"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.meta_q"]
reason = "reg_rst_n is asynchronous to reg_clk; it clears the two-stage reset synchroniser at once and is released through it"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.req_flag", "u_reg_file.ack_flag"]
reason = "four-phase request and acknowledge flags of the register port, each into a two-stage synchroniser on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.req_we", "u_reg_bridge.req_addr", "u_reg_bridge.req_wdata"]
to = ["u_reg_file.we_q", "u_reg_file.addr_q", "u_reg_file.wdata_q"]
reason = "the request word is held while req_flag is high and copied one cycle after the synchronised flag rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.resp_rdata"]
to = ["u_reg_bridge.rdata_q"]
reason = "the read word is held while ack_flag is high and copied when the synchronised acknowledge is seen in the REQUEST state"
