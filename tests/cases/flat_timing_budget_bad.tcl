# the writeback group's budget cut to 100 ps, which no layout of the block meets, so that the budget
# comparison must name the group
dict set port_budgets wb_* 100
