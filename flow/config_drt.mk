# antennas are repaired in the last session on the global routes, with a
# 50% margin on the ratio, and again in the eco's antenna sessions on the
# routed database, which lock every other cell and hold the trunk. A round
# of the router's own repair after detailed routing took 15 minutes a pass
# from its fourth pass on in run 015, where the first detailed route had
# ended clean after 10 passes, so the flow leaves it out. In run 014 the
# first detailed route held one Metal2 spacing marker beside a trunk net from
# about its ninth pass on, at a minute a pass, so the router stops after 12
# passes; the eco keeps the nets of such a marker as they are
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 12
