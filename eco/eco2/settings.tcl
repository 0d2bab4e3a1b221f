# GATES CHECK
# The gates' routed change is judged on extraction as sign-off extracts, against the constraints'
# uncertainty alone and the port registers' 8 ps. The hold margin is the next stages'.
set eco2_gates_hold_margin 0.0     ;# ps

# HOLD MARGIN
# A top's flat timing reads hold inside the block 4 to 6 ps worse than the block alone, so every
# hold endpoint keeps 6 ps at sign-off, whose figures the flow's extraction equals, and the port
# registers 8 ps in all. An endpoint below the margin and 0.5 ps for the new wires' coupling gets a
# spare BUFx4, or two spare INVx2, at its capture pin, and must reach 7 ps on the binding's
# placement estimates, as in the block's ECO. The binding keeps 20 ps of setup at SS on estimates,
# since the gates' longest new nets read up to 24 ps less once routed. A spare that adds more than
# 60 um of wire is not taken: in trials, spares of 130 to 190 um broke the 320 ps slew limit at
# SS once routed, where their estimates had not.
set eco2_hold_margin 6.0           ;# ps on the routed change's extraction
set eco2_hold_select 6.5           ;# ps, endpoints below it take a spare
set eco2_hold_target 7.0           ;# ps on estimates, for the bound endpoints
set eco2_hold_setup 20.0           ;# ps of setup at SS on estimates
set eco2_hold_reach 60.0           ;# um of wire that a spare may add
