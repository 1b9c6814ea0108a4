# repair of the change aims higher than the tile's own last stage, since only the new cells can
# be sized and the change must keep the tile's sign-off margin
set settings(eco_setup_margin) 30
set settings(eco_hold_margin) 3

# rounds in which nets put back to their start wires that stand in a violation take their routed
# wires again, before the pass gives up and keeps the route as the router left it
set settings(eco_restore_rounds) 40
