# laypnr: repair every end that can meet, even while a few others cannot (reset ports that
# fan out from the pin), instead of stopping at the worst one
set_opt_config -close_reachable 1
