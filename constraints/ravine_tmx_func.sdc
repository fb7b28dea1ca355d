# Ravine-TMX functional mode
set ravine_mode func

source constraints/ravine_tmx_clocks.sdc

# Scan enable is tied off by the tester in mission mode, so the scan
# multiplexers and the clock gates' test enable are timed inactive.
set_case_analysis 0 [get_ports scan_en]

source constraints/ravine_tmx_ports.sdc
source constraints/ravine_tmx_crossings.sdc
