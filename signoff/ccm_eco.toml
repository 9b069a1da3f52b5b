# ccm kit-update ECO sign-off
include = "signoff/ccm.limits.toml"
design = "design.json"
name = "ccm_eco"

# The top is read flat with its eight partitions, about 255,000 cells, so every tool gets four times its time
patience = 4

[vars]
eco = "build/ccm_eco"
frozen = "build/ccm"
group_eco = "build/ccm_group_eco"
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
# The ECO swaps cells between threshold flavours in place, so the ports, the logic, every placed cell,
# the partitions among them, the pins, the pin order and the outline stay. A clock leaf driver that is SLVT
# already may be widened in place over the fill beside it, which is a resize that keeps its place.
[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/ccm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccm.shift.sdc"]

# Scan ports keep a nominal budget in functional mode, where the SDC sets their paths false
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

# Partition views, written from its ECO layout one corner at a time
[[macro]]
name = "ccm_group"
lef = "$group_eco/views/ccm_group.lef"
gds = "$group_eco/6_final.gds"
lib = { slow = "$group_eco/views/ccm_group_SS.lib", typical = "$group_eco/views/ccm_group_TT.lib", fast = "$group_eco/views/ccm_group_FF.lib" }

# FIFO SRAM inside every partition, with a typical view only
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/fakeregfile_64x64.sv"]

# Configuration bus bits that the packet format leaves fixed or unused (interface specification, Configuration packets)
[[allow]]
what = "constant_output"
names = ["cfg_out_data[32]", "cfg_out_data[33]", "cfg_out_data[34]", "cfg_out_data[35]", "cfg_out_data[36]", "cfg_out_data[37]", "cfg_out_data[38]", "cfg_out_data[39]", "cfg_out_data[40]", "cfg_out_data[41]", "cfg_out_data[42]", "cfg_out_data[43]", "cfg_out_data[44]", "cfg_out_data[45]", "cfg_out_data[46]", "cfg_out_data[47]", "cfg_out_data[50]", "cfg_out_data[51]", "cfg_out_data[62]"]
reason = "response bits 47:32 are zero in both beats, the status field takes only 0 to 2, and bit 62 is 0 in both response opcodes (0x9 and 0xA)"

[[allow]]
what = "unread_input"
names = ["cfg_in_data[32]", "cfg_in_data[33]", "cfg_in_data[34]", "cfg_in_data[35]", "cfg_in_data[36]", "cfg_in_data[37]", "cfg_in_data[38]", "cfg_in_data[39]", "cfg_in_data[40]", "cfg_in_data[41]", "cfg_in_data[42]", "cfg_in_data[43]", "cfg_in_data[44]", "cfg_in_data[45]", "cfg_in_data[46]", "cfg_in_data[47]", "cfg_in_data[48]", "cfg_in_data[49]", "cfg_in_data[50]", "cfg_in_data[51]"]
reason = "header bits 51:16 and data bits 63:32 of a request are ignored, so bits 51:32 are read in neither beat"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the top's two chains by placement; the RTL ties scan_out[41:40] low"

# Partition reset pins come first, so that the reset entry below judges only the top's own synchronizer
[[crossing]]
scheme = "other"
from = ["core_rst_n", "mac_rst_n_*"]
to = ["u_group*.core_rst_n", "u_group*.mac_rst_n"]
modes = ["func"]
reason = "each partition takes its raw resets into its own two-stage reset synchronizers, which the partition's own sign-off run judges"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_group*.scan_in"]
modes = ["func"]
reason = "scan inputs of the partitions' chains; in functional mode scan_en holds every scan mux on its functional input, so no chain captures them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "raw core reset from its outside pin into the top's own two-stage reset synchronizer; the top has no mac_clk registers, so mac_rst_n_* reach only partitions"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "mac_rst_n_*"]
modes = ["shift"]
reason = "in shift the synchronizer flops take their scan input, so the raw resets reach no register"

# Supply bumps: rows 50 um apart, VDD and VSS alternating on their own M9 straps, three points under each pad
[power]
mode = "func"
sources.VDD = [
  ["M9", 14.368, 18.500],
  ["M9", 14.368, 24.500],
  ["M9", 14.368, 30.500],
  ["M9", 64.368, 18.500],
  ["M9", 64.368, 24.500],
  ["M9", 64.368, 30.500],
  ["M9", 114.368, 18.500],
  ["M9", 114.368, 24.500],
  ["M9", 114.368, 30.500],
  ["M9", 164.368, 18.500],
  ["M9", 164.368, 24.500],
  ["M9", 164.368, 30.500],
  ["M9", 214.368, 18.500],
  ["M9", 214.368, 24.500],
  ["M9", 214.368, 30.500],
  ["M9", 264.368, 18.500],
  ["M9", 264.368, 24.500],
  ["M9", 264.368, 30.500],
  ["M9", 314.368, 18.500],
  ["M9", 314.368, 24.500],
  ["M9", 314.368, 30.500],
  ["M9", 364.368, 18.500],
  ["M9", 364.368, 24.500],
  ["M9", 364.368, 30.500],
  ["M9", 414.368, 18.500],
  ["M9", 414.368, 24.500],
  ["M9", 414.368, 30.500],
  ["M9", 464.368, 18.500],
  ["M9", 464.368, 24.500],
  ["M9", 464.368, 30.500],
  ["M9", 514.368, 18.500],
  ["M9", 514.368, 24.500],
  ["M9", 514.368, 30.500],
  ["M9", 564.368, 18.500],
  ["M9", 564.368, 24.500],
  ["M9", 564.368, 30.500],
  ["M9", 614.368, 18.500],
  ["M9", 614.368, 24.500],
  ["M9", 614.368, 30.500],
  ["M9", 664.368, 18.500],
  ["M9", 664.368, 24.500],
  ["M9", 664.368, 30.500],
  ["M9", 714.368, 18.500],
  ["M9", 714.368, 24.500],
  ["M9", 714.368, 30.500],
  ["M9", 764.368, 18.500],
  ["M9", 764.368, 24.500],
  ["M9", 764.368, 30.500],
  ["M9", 39.368, 68.500],
  ["M9", 39.368, 74.500],
  ["M9", 39.368, 80.500],
  ["M9", 89.368, 68.500],
  ["M9", 89.368, 74.500],
  ["M9", 89.368, 80.500],
  ["M9", 139.368, 68.500],
  ["M9", 139.368, 74.500],
  ["M9", 139.368, 80.500],
  ["M9", 189.368, 68.500],
  ["M9", 189.368, 74.500],
  ["M9", 189.368, 80.500],
  ["M9", 239.368, 68.500],
  ["M9", 239.368, 74.500],
  ["M9", 239.368, 80.500],
  ["M9", 289.368, 68.500],
  ["M9", 289.368, 74.500],
  ["M9", 289.368, 80.500],
  ["M9", 339.368, 68.500],
  ["M9", 339.368, 74.500],
  ["M9", 339.368, 80.500],
  ["M9", 389.368, 68.500],
  ["M9", 389.368, 74.500],
  ["M9", 389.368, 80.500],
  ["M9", 439.368, 68.500],
  ["M9", 439.368, 74.500],
  ["M9", 439.368, 80.500],
  ["M9", 489.368, 68.500],
  ["M9", 489.368, 74.500],
  ["M9", 489.368, 80.500],
  ["M9", 539.368, 68.500],
  ["M9", 539.368, 74.500],
  ["M9", 539.368, 80.500],
  ["M9", 589.368, 68.500],
  ["M9", 589.368, 74.500],
  ["M9", 589.368, 80.500],
  ["M9", 639.368, 68.500],
  ["M9", 639.368, 74.500],
  ["M9", 639.368, 80.500],
  ["M9", 689.368, 68.500],
  ["M9", 689.368, 74.500],
  ["M9", 689.368, 80.500],
  ["M9", 739.368, 68.500],
  ["M9", 739.368, 74.500],
  ["M9", 739.368, 80.500],
  ["M9", 789.368, 68.500],
  ["M9", 789.368, 74.500],
  ["M9", 789.368, 80.500],
  ["M9", 14.368, 118.500],
  ["M9", 14.368, 124.500],
  ["M9", 14.368, 130.500],
  ["M9", 64.368, 118.500],
  ["M9", 64.368, 124.500],
  ["M9", 64.368, 130.500],
  ["M9", 114.368, 118.500],
  ["M9", 114.368, 124.500],
  ["M9", 114.368, 130.500],
  ["M9", 164.368, 118.500],
  ["M9", 164.368, 124.500],
  ["M9", 164.368, 130.500],
  ["M9", 214.368, 118.500],
  ["M9", 214.368, 124.500],
  ["M9", 214.368, 130.500],
  ["M9", 264.368, 118.500],
  ["M9", 264.368, 124.500],
  ["M9", 264.368, 130.500],
  ["M9", 314.368, 118.500],
  ["M9", 314.368, 124.500],
  ["M9", 314.368, 130.500],
  ["M9", 364.368, 118.500],
  ["M9", 364.368, 124.500],
  ["M9", 364.368, 130.500],
  ["M9", 414.368, 118.500],
  ["M9", 414.368, 124.500],
  ["M9", 414.368, 130.500],
  ["M9", 464.368, 118.500],
  ["M9", 464.368, 124.500],
  ["M9", 464.368, 130.500],
  ["M9", 514.368, 118.500],
  ["M9", 514.368, 124.500],
  ["M9", 514.368, 130.500],
  ["M9", 564.368, 118.500],
  ["M9", 564.368, 124.500],
  ["M9", 564.368, 130.500],
  ["M9", 614.368, 118.500],
  ["M9", 614.368, 124.500],
  ["M9", 614.368, 130.500],
  ["M9", 664.368, 118.500],
  ["M9", 664.368, 124.500],
  ["M9", 664.368, 130.500],
  ["M9", 714.368, 118.500],
  ["M9", 714.368, 124.500],
  ["M9", 714.368, 130.500],
  ["M9", 764.368, 118.500],
  ["M9", 764.368, 124.500],
  ["M9", 764.368, 130.500],
  ["M9", 39.368, 168.500],
  ["M9", 39.368, 174.500],
  ["M9", 39.368, 180.500],
  ["M9", 89.368, 168.500],
  ["M9", 89.368, 174.500],
  ["M9", 89.368, 180.500],
  ["M9", 139.368, 168.500],
  ["M9", 139.368, 174.500],
  ["M9", 139.368, 180.500],
  ["M9", 189.368, 168.500],
  ["M9", 189.368, 174.500],
  ["M9", 189.368, 180.500],
  ["M9", 239.368, 168.500],
  ["M9", 239.368, 174.500],
  ["M9", 239.368, 180.500],
  ["M9", 289.368, 168.500],
  ["M9", 289.368, 174.500],
  ["M9", 289.368, 180.500],
  ["M9", 339.368, 168.500],
  ["M9", 339.368, 174.500],
  ["M9", 339.368, 180.500],
  ["M9", 389.368, 168.500],
  ["M9", 389.368, 174.500],
  ["M9", 389.368, 180.500],
  ["M9", 439.368, 168.500],
  ["M9", 439.368, 174.500],
  ["M9", 439.368, 180.500],
  ["M9", 489.368, 168.500],
  ["M9", 489.368, 174.500],
  ["M9", 489.368, 180.500],
  ["M9", 539.368, 168.500],
  ["M9", 539.368, 174.500],
  ["M9", 539.368, 180.500],
  ["M9", 589.368, 168.500],
  ["M9", 589.368, 174.500],
  ["M9", 589.368, 180.500],
  ["M9", 639.368, 168.500],
  ["M9", 639.368, 174.500],
  ["M9", 639.368, 180.500],
  ["M9", 689.368, 168.500],
  ["M9", 689.368, 174.500],
  ["M9", 689.368, 180.500],
  ["M9", 739.368, 168.500],
  ["M9", 739.368, 174.500],
  ["M9", 739.368, 180.500],
  ["M9", 789.368, 168.500],
  ["M9", 789.368, 174.500],
  ["M9", 789.368, 180.500],
  ["M9", 14.368, 218.500],
  ["M9", 14.368, 224.500],
  ["M9", 14.368, 230.500],
  ["M9", 64.368, 218.500],
  ["M9", 64.368, 224.500],
  ["M9", 64.368, 230.500],
  ["M9", 114.368, 218.500],
  ["M9", 114.368, 224.500],
  ["M9", 114.368, 230.500],
  ["M9", 164.368, 218.500],
  ["M9", 164.368, 224.500],
  ["M9", 164.368, 230.500],
  ["M9", 214.368, 218.500],
  ["M9", 214.368, 224.500],
  ["M9", 214.368, 230.500],
  ["M9", 264.368, 218.500],
  ["M9", 264.368, 224.500],
  ["M9", 264.368, 230.500],
  ["M9", 314.368, 218.500],
  ["M9", 314.368, 224.500],
  ["M9", 314.368, 230.500],
  ["M9", 364.368, 218.500],
  ["M9", 364.368, 224.500],
  ["M9", 364.368, 230.500],
  ["M9", 414.368, 218.500],
  ["M9", 414.368, 224.500],
  ["M9", 414.368, 230.500],
  ["M9", 464.368, 218.500],
  ["M9", 464.368, 224.500],
  ["M9", 464.368, 230.500],
  ["M9", 514.368, 218.500],
  ["M9", 514.368, 224.500],
  ["M9", 514.368, 230.500],
  ["M9", 564.368, 218.500],
  ["M9", 564.368, 224.500],
  ["M9", 564.368, 230.500],
  ["M9", 614.368, 218.500],
  ["M9", 614.368, 224.500],
  ["M9", 614.368, 230.500],
  ["M9", 664.368, 218.500],
  ["M9", 664.368, 224.500],
  ["M9", 664.368, 230.500],
  ["M9", 714.368, 218.500],
  ["M9", 714.368, 224.500],
  ["M9", 714.368, 230.500],
  ["M9", 764.368, 218.500],
  ["M9", 764.368, 224.500],
  ["M9", 764.368, 230.500]
]
sources.VSS = [
  ["M9", 26.868, 18.500],
  ["M9", 26.868, 24.500],
  ["M9", 26.868, 30.500],
  ["M9", 76.868, 18.500],
  ["M9", 76.868, 24.500],
  ["M9", 76.868, 30.500],
  ["M9", 126.868, 18.500],
  ["M9", 126.868, 24.500],
  ["M9", 126.868, 30.500],
  ["M9", 176.868, 18.500],
  ["M9", 176.868, 24.500],
  ["M9", 176.868, 30.500],
  ["M9", 226.868, 18.500],
  ["M9", 226.868, 24.500],
  ["M9", 226.868, 30.500],
  ["M9", 276.868, 18.500],
  ["M9", 276.868, 24.500],
  ["M9", 276.868, 30.500],
  ["M9", 326.868, 18.500],
  ["M9", 326.868, 24.500],
  ["M9", 326.868, 30.500],
  ["M9", 376.868, 18.500],
  ["M9", 376.868, 24.500],
  ["M9", 376.868, 30.500],
  ["M9", 426.868, 18.500],
  ["M9", 426.868, 24.500],
  ["M9", 426.868, 30.500],
  ["M9", 476.868, 18.500],
  ["M9", 476.868, 24.500],
  ["M9", 476.868, 30.500],
  ["M9", 526.868, 18.500],
  ["M9", 526.868, 24.500],
  ["M9", 526.868, 30.500],
  ["M9", 576.868, 18.500],
  ["M9", 576.868, 24.500],
  ["M9", 576.868, 30.500],
  ["M9", 626.868, 18.500],
  ["M9", 626.868, 24.500],
  ["M9", 626.868, 30.500],
  ["M9", 676.868, 18.500],
  ["M9", 676.868, 24.500],
  ["M9", 676.868, 30.500],
  ["M9", 726.868, 18.500],
  ["M9", 726.868, 24.500],
  ["M9", 726.868, 30.500],
  ["M9", 776.868, 18.500],
  ["M9", 776.868, 24.500],
  ["M9", 776.868, 30.500],
  ["M9", 51.868, 68.500],
  ["M9", 51.868, 74.500],
  ["M9", 51.868, 80.500],
  ["M9", 101.868, 68.500],
  ["M9", 101.868, 74.500],
  ["M9", 101.868, 80.500],
  ["M9", 151.868, 68.500],
  ["M9", 151.868, 74.500],
  ["M9", 151.868, 80.500],
  ["M9", 201.868, 68.500],
  ["M9", 201.868, 74.500],
  ["M9", 201.868, 80.500],
  ["M9", 251.868, 68.500],
  ["M9", 251.868, 74.500],
  ["M9", 251.868, 80.500],
  ["M9", 301.868, 68.500],
  ["M9", 301.868, 74.500],
  ["M9", 301.868, 80.500],
  ["M9", 351.868, 68.500],
  ["M9", 351.868, 74.500],
  ["M9", 351.868, 80.500],
  ["M9", 401.868, 68.500],
  ["M9", 401.868, 74.500],
  ["M9", 401.868, 80.500],
  ["M9", 451.868, 68.500],
  ["M9", 451.868, 74.500],
  ["M9", 451.868, 80.500],
  ["M9", 501.868, 68.500],
  ["M9", 501.868, 74.500],
  ["M9", 501.868, 80.500],
  ["M9", 551.868, 68.500],
  ["M9", 551.868, 74.500],
  ["M9", 551.868, 80.500],
  ["M9", 601.868, 68.500],
  ["M9", 601.868, 74.500],
  ["M9", 601.868, 80.500],
  ["M9", 651.868, 68.500],
  ["M9", 651.868, 74.500],
  ["M9", 651.868, 80.500],
  ["M9", 701.868, 68.500],
  ["M9", 701.868, 74.500],
  ["M9", 701.868, 80.500],
  ["M9", 751.868, 68.500],
  ["M9", 751.868, 74.500],
  ["M9", 751.868, 80.500],
  ["M9", 801.868, 68.500],
  ["M9", 801.868, 74.500],
  ["M9", 801.868, 80.500],
  ["M9", 26.868, 118.500],
  ["M9", 26.868, 124.500],
  ["M9", 26.868, 130.500],
  ["M9", 76.868, 118.500],
  ["M9", 76.868, 124.500],
  ["M9", 76.868, 130.500],
  ["M9", 126.868, 118.500],
  ["M9", 126.868, 124.500],
  ["M9", 126.868, 130.500],
  ["M9", 176.868, 118.500],
  ["M9", 176.868, 124.500],
  ["M9", 176.868, 130.500],
  ["M9", 226.868, 118.500],
  ["M9", 226.868, 124.500],
  ["M9", 226.868, 130.500],
  ["M9", 276.868, 118.500],
  ["M9", 276.868, 124.500],
  ["M9", 276.868, 130.500],
  ["M9", 326.868, 118.500],
  ["M9", 326.868, 124.500],
  ["M9", 326.868, 130.500],
  ["M9", 376.868, 118.500],
  ["M9", 376.868, 124.500],
  ["M9", 376.868, 130.500],
  ["M9", 426.868, 118.500],
  ["M9", 426.868, 124.500],
  ["M9", 426.868, 130.500],
  ["M9", 476.868, 118.500],
  ["M9", 476.868, 124.500],
  ["M9", 476.868, 130.500],
  ["M9", 526.868, 118.500],
  ["M9", 526.868, 124.500],
  ["M9", 526.868, 130.500],
  ["M9", 576.868, 118.500],
  ["M9", 576.868, 124.500],
  ["M9", 576.868, 130.500],
  ["M9", 626.868, 118.500],
  ["M9", 626.868, 124.500],
  ["M9", 626.868, 130.500],
  ["M9", 676.868, 118.500],
  ["M9", 676.868, 124.500],
  ["M9", 676.868, 130.500],
  ["M9", 726.868, 118.500],
  ["M9", 726.868, 124.500],
  ["M9", 726.868, 130.500],
  ["M9", 776.868, 118.500],
  ["M9", 776.868, 124.500],
  ["M9", 776.868, 130.500],
  ["M9", 51.868, 168.500],
  ["M9", 51.868, 174.500],
  ["M9", 51.868, 180.500],
  ["M9", 101.868, 168.500],
  ["M9", 101.868, 174.500],
  ["M9", 101.868, 180.500],
  ["M9", 151.868, 168.500],
  ["M9", 151.868, 174.500],
  ["M9", 151.868, 180.500],
  ["M9", 201.868, 168.500],
  ["M9", 201.868, 174.500],
  ["M9", 201.868, 180.500],
  ["M9", 251.868, 168.500],
  ["M9", 251.868, 174.500],
  ["M9", 251.868, 180.500],
  ["M9", 301.868, 168.500],
  ["M9", 301.868, 174.500],
  ["M9", 301.868, 180.500],
  ["M9", 351.868, 168.500],
  ["M9", 351.868, 174.500],
  ["M9", 351.868, 180.500],
  ["M9", 401.868, 168.500],
  ["M9", 401.868, 174.500],
  ["M9", 401.868, 180.500],
  ["M9", 451.868, 168.500],
  ["M9", 451.868, 174.500],
  ["M9", 451.868, 180.500],
  ["M9", 501.868, 168.500],
  ["M9", 501.868, 174.500],
  ["M9", 501.868, 180.500],
  ["M9", 551.868, 168.500],
  ["M9", 551.868, 174.500],
  ["M9", 551.868, 180.500],
  ["M9", 601.868, 168.500],
  ["M9", 601.868, 174.500],
  ["M9", 601.868, 180.500],
  ["M9", 651.868, 168.500],
  ["M9", 651.868, 174.500],
  ["M9", 651.868, 180.500],
  ["M9", 701.868, 168.500],
  ["M9", 701.868, 174.500],
  ["M9", 701.868, 180.500],
  ["M9", 751.868, 168.500],
  ["M9", 751.868, 174.500],
  ["M9", 751.868, 180.500],
  ["M9", 801.868, 168.500],
  ["M9", 801.868, 174.500],
  ["M9", 801.868, 180.500],
  ["M9", 26.868, 218.500],
  ["M9", 26.868, 224.500],
  ["M9", 26.868, 230.500],
  ["M9", 76.868, 218.500],
  ["M9", 76.868, 224.500],
  ["M9", 76.868, 230.500],
  ["M9", 126.868, 218.500],
  ["M9", 126.868, 224.500],
  ["M9", 126.868, 230.500],
  ["M9", 176.868, 218.500],
  ["M9", 176.868, 224.500],
  ["M9", 176.868, 230.500],
  ["M9", 226.868, 218.500],
  ["M9", 226.868, 224.500],
  ["M9", 226.868, 230.500],
  ["M9", 276.868, 218.500],
  ["M9", 276.868, 224.500],
  ["M9", 276.868, 230.500],
  ["M9", 326.868, 218.500],
  ["M9", 326.868, 224.500],
  ["M9", 326.868, 230.500],
  ["M9", 376.868, 218.500],
  ["M9", 376.868, 224.500],
  ["M9", 376.868, 230.500],
  ["M9", 426.868, 218.500],
  ["M9", 426.868, 224.500],
  ["M9", 426.868, 230.500],
  ["M9", 476.868, 218.500],
  ["M9", 476.868, 224.500],
  ["M9", 476.868, 230.500],
  ["M9", 526.868, 218.500],
  ["M9", 526.868, 224.500],
  ["M9", 526.868, 230.500],
  ["M9", 576.868, 218.500],
  ["M9", 576.868, 224.500],
  ["M9", 576.868, 230.500],
  ["M9", 626.868, 218.500],
  ["M9", 626.868, 224.500],
  ["M9", 626.868, 230.500],
  ["M9", 676.868, 218.500],
  ["M9", 676.868, 224.500],
  ["M9", 676.868, 230.500],
  ["M9", 726.868, 218.500],
  ["M9", 726.868, 224.500],
  ["M9", 726.868, 230.500],
  ["M9", 776.868, 218.500],
  ["M9", 776.868, 224.500],
  ["M9", 776.868, 230.500]
]
