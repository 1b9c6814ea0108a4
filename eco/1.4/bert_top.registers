# registers of the top whose next state the change alters: the snapshot write pointers, their wrap
# flags, and the new flags of a clear that waits for an entry's second record
u_snap_ctrl\.write_pointer.*
u_snap_ctrl\.wrap.*
u_snap_ctrl\.clear_waiting.*
