# Slack (ps) each stage keeps at SS for what the later stages take away, fitted to run route_r9
set setup_margin [dict create]
set hold_margin [dict create]

# Each setup margin is the stage's worst setup slack less the signed-off -65.3 ps (SS func), to
# 5 ps, as printed by make stage-margins-fit MARGIN_RUN=route_r9. Refit it from every signed-off run.

# ideal clocks (route_r9: 145.2 and 131.5 ps; route_r6 had 155.0 and 140.9 against -132.6)
dict set setup_margin synthesis 210
dict set setup_margin floorplan 195

# placement estimate (route_r9: +7.5 ps after the SLVT pass). The stage repairs to this margin.
dict set setup_margin placement 75

# The tree cost route_r9 118 ps on the placement estimate (-111.0 ps on its checkpoint), and the
# global-route repair won 46 ps of it back, so the margin is negative.
dict set setup_margin cts -45

# route_r9 read -65.2 ps on the global-route estimate, 0.1 ps from sign-off. The stage's repair
# and useful skew work to this margin.
dict set setup_margin global_route 0

# our extraction against sign-off's (route_r9: -67.9 and -65.3 ps). The fit gives -5 at 5 ps
# steps; the ECO repairs to 0, which keeps the 2.6 ps by which our extraction reads worse.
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
