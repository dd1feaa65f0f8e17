# the finish stage's extraction, on a routed DEF in place of the stage's database
source flow/settings.tcl
source flow/stage.tcl
read_corner_views
read_def $::env(DEF_FILE)

# as the finish stage sets them
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

extract_routed $::env(SPEF_FILE)
