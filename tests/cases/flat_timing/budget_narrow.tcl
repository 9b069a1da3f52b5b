# Bad input for the flat timing run's budget check: clock transition budgets that no built tree meets
set clock_budgets {
  core_clk {SS {1 2} TT {1 2} FF {1 2}}
  mac_clk {SS {45 90} TT {25 90} FF {25 45}}
}
