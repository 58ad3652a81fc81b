# Bad input for the hand-off check: port in0_data[5] named in0_date[5] in a copy of the constraints
s/get_ports {in0_data\[5\]}/get_ports {in0_date[5]}/g
