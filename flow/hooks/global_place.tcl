# ============================================================================
# global_place.tcl : scan stitching and ties after global placement
# ============================================================================

source scripts/scan_stitch.tcl
scan_stitch::run

source flow/hooks/ties.tcl
