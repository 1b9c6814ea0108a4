# repair of a change order at the top: only the new cells can be sized. The new reset loads of the
# pointer logic slow the reset tree's root net into err_aggregate, which sign-off then read at
# +77 ps; an aim of 80 ps in the repair's own extraction, which reads setup about 24 ps below
# sign-off, buffers them off and gives back the top's +100 ps. That extraction also reads hold
# below sign-off (7.6 ps where sign-off finds 11.2), so hold is aimed at 5 ps
set settings(eco_setup_margin) 80
set settings(eco_hold_margin) 5

# the same extraction puts 2,273 of the top's nets into the tiles over the tiles' input slew
# limit, which sign-off's limits pass on the 1.3 top; a change order leaves those nets as they are
set settings(eco_repair_limits) 0

# rounds in which nets put back to their start wires that stand in a violation take their routed
# wires again, before the pass gives up and keeps the route as the router left it
set settings(eco_restore_rounds) 40

# the top's chains pass from one clock tree to another behind lockup latches, so new scan flops
# join a link between registers of their own clock
set settings(eco_scan_within_peers) 1
