include = "signoff/fta_top.limits.toml"
design = "designs/fta_top.json"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# IMPLEMENTATION
[files]
synth = "build/flow/fta_top/1_synth.v"
odb = "build/flow/fta_top/6_final.odb"
gds = "build/flow/fta_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fta_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fta_top.shift.sdc"]

# The partition as a hardened block: the copy of its final views that the top was built with (make
# views-port), its GDS, and its own whole sign-off run on that GDS
[[macro]]
name = "fta_port"
lef = "build/flow/fta_top/partition/fta_port.lef"
gds = "build/flow/fta_port/8_final.gds"
lib = { slow = "build/flow/fta_top/partition/fta_port_slow.lib", typical = "build/flow/fta_top/partition/fta_port_typ.lib", fast = "build/flow/fta_top/partition/fta_port_fast.lib" }
report = "build/flow/fta_port/signoff/report.json"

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
