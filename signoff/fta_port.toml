include = "signoff/fta_port.limits.toml"
design = "designs/fta_port.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[files]
synth = "build/flow/fta_port/1_synth.v"
odb = "build/flow/fta_port/8_final.odb"
gds = "build/flow/fta_port/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fta_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fta_port.shift.sdc"]

# The partition's own port budgets, derived from the top's in the constraints note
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
