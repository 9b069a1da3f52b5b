# ccm_group kit-update ECO sign-off
include = "signoff/ccm_group.limits.toml"
design = "designs/ccm_group.json"
name = "ccm_group_eco"

[vars]
eco = "build/ccm_group_eco"
frozen = "build/ccm_group"
kit_update = "build/kit_update"

# The ECO changes no logic, so the frozen synthesis netlist stands for it.
[files]
synth = "$frozen/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# Updated kit corners
# The kit update changes the wires alone, so each corner keeps the kit's Liberty and takes the updated
# extraction rules.
[[corner]]
name = "SS"
role = "slow"
rcx = "$kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit_update/rcx_patterns.rules"

# Frozen database
# The ECO swaps cells in place on the frozen database, so its cells, macros, pins, pin order and outline stay.
[frozen]
start = "$frozen/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/ccm_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccm_group.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/fakeregfile_64x64.sv"]

# Unused write data
[[allow]]
what = "unread_input"
names = ["reg_wdata[6]", "reg_wdata[7]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no group register holds these bits: WMARK uses 5:0, 13:8 and 21:16, MODE 1:0, FLUSH bit 0, and a counter write clears it whatever the data"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# Port budgets
# PCS inputs: the top's PCS pins carry 1.000 ns from outside, then a port buffer (about 20 ps)
# and a straight M5 route of a few um to these pins (under 5 ps), so 1.05 ns is budgeted.
[[timing.port]]
name = "pcs*"
modes = ["func"]
input_ns = [0.0, 1.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Slot and register requests: top registers at the centre of the north edge drive them across
# the band, at most 340 um (262 um along the die and 77 um down). Clock to output is about 50 ps
# and buffered M4 and M5 wire about 45 ps per 100 um, 200 ps in all, so 0.40 ns is budgeted.
[[timing.port]]
name = "slot*"
modes = ["func"]
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Register requests and responses take the same budgets as slots and segments.
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Segment and register responses: up to 300 um of buffered wire to the crossbar (135 ps), an
# eight-input AND-OR (about 80 ps) and the lane register's setup (25 ps) take 240 ps, and the
# rest of the 0.40 ns covers the top's clock skew. The load is the top's first repeater and
# about 50 um of M4.
[[timing.port]]
name = "seg*"
modes = ["func"]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports in functional mode, on their chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in shift: half of the 10 ns shift period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Crossings
# Synthesis names the write pointer's Gray register after the synchronizer's input net.
[[crossing]]
scheme = "synchroniser"
from = ["u_write_gray_sync.d", "read_gray"]
reason = "Gray-coded FIFO pointers; the read side sends a copy that moves one entry per core cycle, so one bit changes per cycle"

[[crossing]]
scheme = "synchroniser"
from = ["core_flush_request", "flush_ack", "mac_flush_request"]
reason = "four-phase flush handshake; each level is held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["overflow_toggle"]
reason = "overflow events as toggles, at most one per mac_clk cycle, sampled 2.72 times as often"

[[crossing]]
scheme = "qualified"
from = ["mode"]
reason = "channel mode, static during a flush and loaded by the mac side on the synchronized flush request"

[[crossing]]
scheme = "reset"
from = ["mac_rst_n", "core_rst_n"]
modes = ["func"]
reason = "raw resets into their own two-stage reset synchronizers"
