# LIBRARIES OF ONE CORNER
# Only this corner's libraries are loaded. With several corners in one
# session, every view takes the slow corner's clock-to-output.
foreach library $::env(CIE_LIBS) {
  read_liberty $library
}

# ROUTED DESIGN
read_db $::env(CIE_DB)
set ::clock_tree_built 1
read_sdc $::env(CIE_SDC)
read_spef $::env(CIE_SPEF)
report_worst_slack -max
report_worst_slack -min

# TIMING MODEL
write_timing_model -library_name $::env(CIE_VIEW_NAME) -cell_name cie $::env(CIE_VIEW)
