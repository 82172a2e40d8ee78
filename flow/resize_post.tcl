# scan_en held low again after repair_design, as the functional constraints have it
set_case_analysis 0 [get_ports scan_en]
