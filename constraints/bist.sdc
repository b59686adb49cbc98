source constraints/func.sdc

# memory BIST: the BIST port of every SRAM is selected
set_case_analysis 1 [get_pins {*u_sram.u_macro/A_BIST_EN}]
