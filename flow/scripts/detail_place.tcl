# supply pins of the cells that placement added
global_connect

# The generated RC table is loaded again, because the stock detailed placement step reloads the platform's.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# timing at the slow corner after placement
report_tns
report_wns
report_worst_slack -max
