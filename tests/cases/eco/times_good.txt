eco_patch 1200 s
eco_routed 60 s
eco_repair 900 s
final 40 s
gds 10 s
