include = "signoff/fta_top.limits.toml"
name = "fta_top-eco"
design = "designs/fta_top.json"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# IMPLEMENTATION
# The ECO's final database; the synthesized netlist is the frozen build's, which the ECO leaves as it is
[files]
synth = "build/flow/fta_top/1_synth.v"
odb = "build/eco/fta_top/6_final.odb"
gds = "build/eco/fta_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fta_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fta_top.shift.sdc"]

# The partition as a hardened block: its ECO views, and its own whole sign-off run of the ECO build
[[macro]]
name = "fta_port"
lef = "build/eco/fta_port/fta_port.lef"
gds = "build/eco/fta_port/8_final.gds"
lib = { slow = "build/eco/fta_port/fta_port_slow.lib", typical = "build/eco/fta_port/fta_port_typ.lib", fast = "build/eco/fta_port/fta_port_fast.lib" }
report = "build/eco/fta_port/signoff/report.json"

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
# the swap rebuilds each banned XOR2 and XNOR2 from other gates, which changes the netlist's structure by design.
# equiv proves the final netlist equal to the frozen synthesized one, and rtl proves it against the RTL.
[frozen]
start = "build/eco/fta_top/frozen.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# SUPPLY
# The top is fed from a flip-chip bump array at a 200 um pitch, VDD and VSS alternating, each bump on the
# nearest TopMetal2 strap of its net. The points below are printed by scripts/top_feed_points.tcl from the
# top's grid (build/flow/fta_top/2_pdn.odb).
[power]
sources.VDD = [
  ["TopMetal2", 114.80, 211.68], ["TopMetal2", 514.80, 211.68], ["TopMetal2", 914.80, 211.68], ["TopMetal2", 1314.80, 211.68],
  ["TopMetal2", 1714.80, 211.68], ["TopMetal2", 2114.80, 211.68], ["TopMetal2", 314.80, 362.88], ["TopMetal2", 714.80, 362.88],
  ["TopMetal2", 1114.80, 362.88], ["TopMetal2", 1514.80, 362.88], ["TopMetal2", 1914.80, 362.88], ["TopMetal2", 114.80, 589.68],
  ["TopMetal2", 514.80, 589.68], ["TopMetal2", 914.80, 589.68], ["TopMetal2", 1314.80, 589.68], ["TopMetal2", 1714.80, 589.68],
  ["TopMetal2", 2114.80, 589.68], ["TopMetal2", 314.80, 740.88], ["TopMetal2", 714.80, 740.88], ["TopMetal2", 1114.80, 740.88],
  ["TopMetal2", 1514.80, 740.88], ["TopMetal2", 1914.80, 740.88], ["TopMetal2", 114.80, 967.68], ["TopMetal2", 514.80, 967.68],
  ["TopMetal2", 914.80, 967.68], ["TopMetal2", 1314.80, 967.68], ["TopMetal2", 1714.80, 967.68], ["TopMetal2", 2114.80, 967.68],
  ["TopMetal2", 314.80, 1194.48], ["TopMetal2", 714.80, 1194.48], ["TopMetal2", 1114.80, 1194.48], ["TopMetal2", 1514.80, 1194.48],
  ["TopMetal2", 1914.80, 1194.48], ["TopMetal2", 114.80, 1345.68], ["TopMetal2", 514.80, 1345.68], ["TopMetal2", 914.80, 1345.68],
  ["TopMetal2", 1314.80, 1345.68], ["TopMetal2", 1714.80, 1345.68], ["TopMetal2", 2114.80, 1345.68], ["TopMetal2", 314.80, 1572.48],
  ["TopMetal2", 714.80, 1572.48], ["TopMetal2", 1114.80, 1572.48], ["TopMetal2", 1514.80, 1572.48], ["TopMetal2", 1914.80, 1572.48],
  ["TopMetal2", 114.80, 1799.28], ["TopMetal2", 514.80, 1799.28], ["TopMetal2", 914.80, 1799.28], ["TopMetal2", 1314.80, 1799.28],
  ["TopMetal2", 1714.80, 1799.28], ["TopMetal2", 2114.80, 1799.28], ["TopMetal2", 314.80, 1950.48], ["TopMetal2", 714.80, 1950.48],
  ["TopMetal2", 1114.80, 1950.48], ["TopMetal2", 1514.80, 1950.48], ["TopMetal2", 1914.80, 1950.48], ["TopMetal2", 114.80, 2177.28],
  ["TopMetal2", 514.80, 2177.28], ["TopMetal2", 914.80, 2177.28], ["TopMetal2", 1314.80, 2177.28], ["TopMetal2", 1714.80, 2177.28],
  ["TopMetal2", 2114.80, 2177.28], ["TopMetal2", 314.80, 2404.08], ["TopMetal2", 714.80, 2404.08], ["TopMetal2", 1114.80, 2404.08],
  ["TopMetal2", 1514.80, 2404.08], ["TopMetal2", 1914.80, 2404.08], ["TopMetal2", 114.80, 2555.28], ["TopMetal2", 514.80, 2555.28],
  ["TopMetal2", 914.80, 2555.28], ["TopMetal2", 1314.80, 2555.28], ["TopMetal2", 1714.80, 2555.28], ["TopMetal2", 2114.80, 2555.28],
  ["TopMetal2", 314.80, 2782.08], ["TopMetal2", 714.80, 2782.08], ["TopMetal2", 1114.80, 2782.08], ["TopMetal2", 1514.80, 2782.08],
  ["TopMetal2", 1914.80, 2782.08], ["TopMetal2", 114.80, 3008.88], ["TopMetal2", 514.80, 3008.88], ["TopMetal2", 914.80, 3008.88],
  ["TopMetal2", 1314.80, 3008.88], ["TopMetal2", 1714.80, 3008.88], ["TopMetal2", 2114.80, 3008.88], ["TopMetal2", 314.80, 3160.08],
  ["TopMetal2", 714.80, 3160.08], ["TopMetal2", 1114.80, 3160.08], ["TopMetal2", 1514.80, 3160.08], ["TopMetal2", 1914.80, 3160.08],
  ["TopMetal2", 114.80, 3386.88], ["TopMetal2", 514.80, 3386.88], ["TopMetal2", 914.80, 3386.88], ["TopMetal2", 1314.80, 3386.88],
  ["TopMetal2", 1714.80, 3386.88], ["TopMetal2", 2114.80, 3386.88], ["TopMetal2", 314.80, 3613.68], ["TopMetal2", 714.80, 3613.68],
  ["TopMetal2", 1114.80, 3613.68], ["TopMetal2", 1514.80, 3613.68], ["TopMetal2", 1914.80, 3613.68], ["TopMetal2", 114.80, 3764.88],
  ["TopMetal2", 514.80, 3764.88], ["TopMetal2", 914.80, 3764.88], ["TopMetal2", 1314.80, 3764.88], ["TopMetal2", 1714.80, 3764.88],
  ["TopMetal2", 2114.80, 3764.88],
]
sources.VSS = [
  ["TopMetal2", 314.80, 173.88], ["TopMetal2", 714.80, 173.88], ["TopMetal2", 1114.80, 173.88], ["TopMetal2", 1514.80, 173.88],
  ["TopMetal2", 1914.80, 173.88], ["TopMetal2", 114.80, 400.68], ["TopMetal2", 514.80, 400.68], ["TopMetal2", 914.80, 400.68],
  ["TopMetal2", 1314.80, 400.68], ["TopMetal2", 1714.80, 400.68], ["TopMetal2", 2114.80, 400.68], ["TopMetal2", 314.80, 551.88],
  ["TopMetal2", 714.80, 551.88], ["TopMetal2", 1114.80, 551.88], ["TopMetal2", 1514.80, 551.88], ["TopMetal2", 1914.80, 551.88],
  ["TopMetal2", 114.80, 778.68], ["TopMetal2", 514.80, 778.68], ["TopMetal2", 914.80, 778.68], ["TopMetal2", 1314.80, 778.68],
  ["TopMetal2", 1714.80, 778.68], ["TopMetal2", 2114.80, 778.68], ["TopMetal2", 314.80, 1005.48], ["TopMetal2", 714.80, 1005.48],
  ["TopMetal2", 1114.80, 1005.48], ["TopMetal2", 1514.80, 1005.48], ["TopMetal2", 1914.80, 1005.48], ["TopMetal2", 114.80, 1156.68],
  ["TopMetal2", 514.80, 1156.68], ["TopMetal2", 914.80, 1156.68], ["TopMetal2", 1314.80, 1156.68], ["TopMetal2", 1714.80, 1156.68],
  ["TopMetal2", 2114.80, 1156.68], ["TopMetal2", 314.80, 1383.48], ["TopMetal2", 714.80, 1383.48], ["TopMetal2", 1114.80, 1383.48],
  ["TopMetal2", 1514.80, 1383.48], ["TopMetal2", 1914.80, 1383.48], ["TopMetal2", 114.80, 1610.28], ["TopMetal2", 514.80, 1610.28],
  ["TopMetal2", 914.80, 1610.28], ["TopMetal2", 1314.80, 1610.28], ["TopMetal2", 1714.80, 1610.28], ["TopMetal2", 2114.80, 1610.28],
  ["TopMetal2", 314.80, 1761.48], ["TopMetal2", 714.80, 1761.48], ["TopMetal2", 1114.80, 1761.48], ["TopMetal2", 1514.80, 1761.48],
  ["TopMetal2", 1914.80, 1761.48], ["TopMetal2", 114.80, 1988.28], ["TopMetal2", 514.80, 1988.28], ["TopMetal2", 914.80, 1988.28],
  ["TopMetal2", 1314.80, 1988.28], ["TopMetal2", 1714.80, 1988.28], ["TopMetal2", 2114.80, 1988.28], ["TopMetal2", 314.80, 2139.48],
  ["TopMetal2", 714.80, 2139.48], ["TopMetal2", 1114.80, 2139.48], ["TopMetal2", 1514.80, 2139.48], ["TopMetal2", 1914.80, 2139.48],
  ["TopMetal2", 114.80, 2366.28], ["TopMetal2", 514.80, 2366.28], ["TopMetal2", 914.80, 2366.28], ["TopMetal2", 1314.80, 2366.28],
  ["TopMetal2", 1714.80, 2366.28], ["TopMetal2", 2114.80, 2366.28], ["TopMetal2", 314.80, 2593.08], ["TopMetal2", 714.80, 2593.08],
  ["TopMetal2", 1114.80, 2593.08], ["TopMetal2", 1514.80, 2593.08], ["TopMetal2", 1914.80, 2593.08], ["TopMetal2", 114.80, 2744.28],
  ["TopMetal2", 514.80, 2744.28], ["TopMetal2", 914.80, 2744.28], ["TopMetal2", 1314.80, 2744.28], ["TopMetal2", 1714.80, 2744.28],
  ["TopMetal2", 2114.80, 2744.28], ["TopMetal2", 314.80, 2971.08], ["TopMetal2", 714.80, 2971.08], ["TopMetal2", 1114.80, 2971.08],
  ["TopMetal2", 1514.80, 2971.08], ["TopMetal2", 1914.80, 2971.08], ["TopMetal2", 114.80, 3197.88], ["TopMetal2", 514.80, 3197.88],
  ["TopMetal2", 914.80, 3197.88], ["TopMetal2", 1314.80, 3197.88], ["TopMetal2", 1714.80, 3197.88], ["TopMetal2", 2114.80, 3197.88],
  ["TopMetal2", 314.80, 3349.08], ["TopMetal2", 714.80, 3349.08], ["TopMetal2", 1114.80, 3349.08], ["TopMetal2", 1514.80, 3349.08],
  ["TopMetal2", 1914.80, 3349.08], ["TopMetal2", 114.80, 3575.88], ["TopMetal2", 514.80, 3575.88], ["TopMetal2", 914.80, 3575.88],
  ["TopMetal2", 1314.80, 3575.88], ["TopMetal2", 1714.80, 3575.88], ["TopMetal2", 2114.80, 3575.88], ["TopMetal2", 314.80, 3802.68],
  ["TopMetal2", 714.80, 3802.68], ["TopMetal2", 1114.80, 3802.68], ["TopMetal2", 1514.80, 3802.68], ["TopMetal2", 1914.80, 3802.68],
]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tgrid.gray*"]
reason = "Gray sample count from samp_clk: one bit changes per sample, each bit through its own two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_tgrid.load_flag*"]
reason = "epoch flag from samp_clk: toggles once per load, through its own two flops"

[[crossing]]
scheme = "qualified"
from = ["u_tgrid.held_sample*", "u_tgrid.held_count*"]
reason = "held epoch pair from samp_clk: stable before the flag toggles, captured behind a clock gate that the synchronised flag opens"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through a two-flop synchroniser in each clock"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan ports stand in the RTL with outputs tied low; the top's flops join one chain for each clock in the layout"
