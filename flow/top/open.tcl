# Previous stage, with the partition's timing view, constraints and wire values

source $::env(FLOW_DIR)/common/libraries.tcl
read_liberty $::env(SLICE_LIB)
read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)
source $kit/setRC.tcl
