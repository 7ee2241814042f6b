eco_patch 1200 s
eco_routed sixty s
eco_repair 600 s
eco_fill 60 s
final 40 s
gds 10 s
