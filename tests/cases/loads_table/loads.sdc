# Constraint loads of two outputs, for the refusal test of
# scripts/loads_table.py: res_valid's is below its extracted load in
# extracted.txt, so the check must fail on it.
set_load 20.00 [get_ports {res_data[0]}]
set_load 10.00 [get_ports res_valid]
