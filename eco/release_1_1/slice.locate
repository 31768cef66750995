# ------------------------------------------------------------------
# slice.locate: functions that the slice patch finds in the netlist
# ------------------------------------------------------------------

# Registers by their RTL names, as the layout keeps them
register clear_active  u_counter_banks.clear_active
register state1        u_bist.state[1]
register state2        u_bist.state[2]
register restart_clear u_bist.restart_clear

# Counting is open outside the bank clear and the march (bist_sel is
# state MARCH or FLUSH); the patch closes it while restart_clear is high
target count_open    ~clear_active & ~(state1 & ~state2)
guard  restart_clear restart_clear
