# CI: the top's global placement made legal, so that the floorplan check reads rows and the
# keep-out as a placed layout would hold them
source flow/common.tcl

load_stage 5_global_place
detailed_placement -max_displacement {1000 500}
check_placement
save_stage 5_legal
