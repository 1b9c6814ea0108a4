# registers whose next state the change alters: the code, the read data of the new
# address, and the two new fields; a register missed here fails the equivalence check
u_lms_adapt\.ctle_code\[\d+\]
u_lane_regs\.reg_rdata\[([0-3]|8|9|10|11)\]
u_lane_regs\.code_min\[\d+\]
u_lane_regs\.code_max\[\d+\]
