# Trunk nets that leave M6 and M7, by their global or detailed routes
source $::env(PNR_HOOKS)
report_kept_layers
