# Session of the SS trial scripts: the database DB and its SS extraction
# SPEF, the extraction read before the func SDC. Sourced from the checkout,
# flow env set (PLATFORM_DIR, FLOW_DIR, NUM_CORES).
source flow/setup.tcl
read_db $::env(DB)
read_timing_views {SS}
read_spef -corner SS $::env(SPEF)
read_sdc constraints/depth_convert_func.sdc
set_thread_count 4
