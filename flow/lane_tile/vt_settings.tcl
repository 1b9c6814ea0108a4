# floors of the threshold recovery in the pass's own timing: the sign-off margins (setup +40 ps at SS,
# hold +5.9 ps at FF) and a guard band. The pass times with the kit's Liberty and reads the views'
# extraction; on the 1.1 tile it read setup 2.8 ps below sign-off (38.3 against 41.1 ps, and 4.3 ps
# below on a path clocked through a clock gate) and hold within 0.02 ps, so its floors keep at least
# 2 ps of setup and 0.1 ps of hold above the margins
set settings(vt_setup_floor) 42.0
set settings(vt_hold_floor) 6.0
set settings(vt_max_slew) 250

# cells on port paths keep their flavour, so that the tile's timing views and the top's boundary stay as in 1.1
set settings(vt_port_paths_kept) 1
