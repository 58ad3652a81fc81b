# Probe capture gate whose enable is held at 1
s/^    \.enable      (status_strobe),$/    .enable      (1'b1),/
