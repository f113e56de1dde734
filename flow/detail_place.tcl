# ============================================================================
# detail_place.tcl : legal placement
# ============================================================================

source flow/common.tcl
source flow/checks.tcl
open_checkpoint 3_2_repair_design $place_corners
read_constraints func

detailed_placement
save_checkpoint 3_3_legal
exit
