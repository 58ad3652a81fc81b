# Bad input for the abstract check: in0_data[3] drawn on Metal3 instead of Metal2
/^  PIN in0_data\[3\]$/,/^  END in0_data\[3\]$/ s/^      LAYER Metal2 ;$/      LAYER Metal3 ;/
