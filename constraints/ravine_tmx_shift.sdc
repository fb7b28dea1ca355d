# Ravine-TMX scan shift mode
set ravine_mode shift

source constraints/ravine_tmx_clocks.sdc

# The tester holds scan enable high for the whole shift, so only the scan
# paths and the clock gates' test enable are timed.
set_case_analysis 1 [get_ports scan_en]

source constraints/ravine_tmx_ports.sdc
source constraints/ravine_tmx_crossings.sdc
