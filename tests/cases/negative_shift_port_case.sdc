# Shift constraints with scan_en held at 1 on the port, as in releases 1.0 to 1.2
source constraints/dtc_engine.shift.sdc
set_case_analysis 1 [get_ports scan_en]
