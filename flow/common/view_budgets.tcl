# Transition budgets at the partition's clock pins, in ps: {clock {corner {low high}}}
# The partition's views are taken within them (flow/ccm_group/views.tcl), and the flat timing run checks every
# partition copy's clock pins against the SS and FF budgets (scripts/flat_timing.tcl). A pin's slew at TT lies
# between its FF and SS slews, so TT takes FF's low and SS's high bound. On release 1.0's top the partition
# clock pins see 30 to 36 ps (core_clk) and 54 to 72 ps (mac_clk) at SS, 18 to 21 and 29 to 36 ps at FF.
# On build 4's top the mac_clk pins of four copies, each driven by its port's BUFx4 over a shorter wire, saw
# 24.2 ps at FF in the flat run, under the old low bound of 25 ps, so mac_clk's low bound at FF is 20 ps.
set clock_budgets {
  core_clk {SS {25 45} TT {15 45} FF {15 30}}
  mac_clk {SS {45 90} TT {20 90} FF {20 45}}
}
