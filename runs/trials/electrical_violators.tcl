# Slew and capacitance violators of a final database and its SS extraction,
# written with the flow's timer for runs/trials/slew_nets_by_driver.py.
# Run from the checkout: PLATFORM_DIR=... FLOW_DIR=... NUM_CORES=4 DB=<final odb>
# SPEF=<SS spef> OUT=<report> openroad -no_init -exit runs/trials/electrical_violators.tcl
source runs/trials/ss_extraction_session.tcl
report_check_types -max_slew -max_capacitance -violators > $::env(OUT)
