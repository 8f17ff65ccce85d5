include = "signoff/fta_port.limits.toml"
name = "fta_port-eco"
design = "designs/fta_port.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# IMPLEMENTATION
# The ECO's final database; the synthesized netlist is the frozen build's, which the ECO leaves as it is
[files]
synth = "build/flow/fta_port/1_synth.v"
odb = "build/eco/fta_port/8_final.odb"
gds = "build/eco/fta_port/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fta_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fta_port.shift.sdc"]

# UPDATED KIT
# The cell LEF without the banned cells, so that a database holding one is not this platform's; the
# extraction rules with Metal2 to Metal5 capacitance raised by 12%. Both from eco/kit_update.py.
# Rules named here are taken as they are, with no RC corner applied, so the slow corner reads a copy of the
# updated rules at maximum RC and the fast corner one at minimum RC (every capacitance times 1.12 and 0.88,
# as sign-off scales the kit's own rules for the frozen levels). With the updated rules at all three corners,
# sign-off timed the ECO builds at nominal RC and read them 0.129 ns (partition) and 0.340 ns (top) better
# than the ECO's own extraction (runs eco-corr-port-1 and eco-corr-top-1).
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "build/eco/kit/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rcx = "build/eco/kit/rcx_patterns_max.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rcx = "build/eco/kit/platforms/ihp-sg13g2/rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rcx = "build/eco/kit/rcx_patterns_min.rules"

# FROZEN
# The start is the copy of the frozen final database that the ECO read. The requirements freeze the outline,
# the pins and the RTL, so pins, pin order, ports and outline are kept, and the clock tree too. Logic is not kept:
# the swap rebuilds each banned XOR2, XNOR2 and MUX4 from other gates, which changes the netlist's structure by design.
# equiv proves the final netlist equal to the frozen synthesized one, and rtl proves it against the RTL.
[frozen]
start = "build/eco/fta_port/frozen.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# The partition's own port budgets, as the frozen build's configuration gives them
[[timing.port]]
name = "rx_*"                  # ingress, MAC adjacent: the top's 3.4 ns plus its buffer and wire to the west pins
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "iq_*"                  # egress: the top's 4.6 ns plus its wire and buffer from the east pins
modes = ["func"]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rst_n"                 # the top's reset synchroniser, one flop: 4.0 ns to the top, 4.25 ns for the clock gates' enables
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"                     # north edge: the period less uncertainty, 5.0 ns to the top's side of the channel
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"                     # scan shift: the top's 12 ns plus up to 2 ns of its wire to these pins
modes = ["shift"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched into 4 chains after global placement"

# The register bus is 32 bits wide at the edge, as at the top's agent, and every register of the partition is at
# most 16 bits wide
[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "the partition's registers are at most 16 bits wide, so the upper half of the read data is 0; the top holds these bits at 0 by case analysis"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]", "test_mode"]
reason = "the registers are at most 16 bits wide, so the upper half of the write data has no destination; test_mode stands on the north edge for the plan's pin list, and the partition's resets are held by the top's synchroniser and its clock gates take their test enable from scan_en"

# A database that still holds banned cells is not the updated platform's
[[fault]]
name = "banned_cells_left"
build = "cp build/eco/fta_port/frozen.odb build/eco/fta_port/8_final.odb"
fails = "routing:platform"
needs = ["build/eco/fta_port/frozen.odb", "build/eco/fta_port/8_final.odb"]
