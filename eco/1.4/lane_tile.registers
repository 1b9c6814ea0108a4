# registers of the tile whose next state the change alters; a register missed here fails the
# equivalence check
u_lms_adapt\.refresh
