# Slack (ps) each stage keeps at SS for what the later stages take away, fitted to run route_r6
set setup_margin [dict create]
set hold_margin [dict create]

# Each setup margin is the stage's worst setup slack less the signed-off -132.6 ps (SS func), to
# 5 ps, as printed by make stage-margins-fit MARGIN_RUN=route_r6. Refit it from every signed-off run.

# ideal clocks (route_r6: 155.0 and 140.9 ps)
dict set setup_margin synthesis 290
dict set setup_margin floorplan 275

# placement estimate (route_r6: -4.2 ps)
dict set setup_margin placement 130

# The tree cost route_r6 193 ps on the placement estimate (-197.1 ps), and the global-route repair
# won 64 ps of it back, so the margin is negative. The tree is being redesigned; refit it.
dict set setup_margin cts -65

# route_r6 read -148.9 ps on the global-route estimate, 16 ps under extraction, so the fit gives
# -15. The stage's repair works to this margin, and we keep it at 0 rather than leave misses to
# the router on an estimate whose endpoint error spreads by 13 ps.
dict set setup_margin global_route 0

# our extraction against sign-off's (route_r6: -132.9 and -132.6 ps)
dict set setup_margin detailed_route 0

dict set setup_margin signoff 0

# Hold at FF func. route_r6's tree-stage repair stopped early at -44.0 ps, so that run sets no
# figure for the tree stage and its margin stays as the flow had it.
dict set hold_margin cts 15

# route_r8 repaired hold at FF to +10.1 ps on the global routes and read -1.2 ps routed (flow
# extraction; -1.0 ps at sign-off): 11.3 ps lost, so the margin leaves 15. route_r6 had read -49.6
# ps on the estimate against -60.7 ps signed off.
dict set hold_margin global_route 15

# our extraction against sign-off's, both -60.7 ps (route_r6)
dict set hold_margin detailed_route 0
dict set hold_margin signoff 0
