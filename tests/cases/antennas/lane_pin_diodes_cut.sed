# Routed top with every diode at the lanes' pins taken off its net
s/ ( \(eco_\)\{0,1\}lane_pin_diode_[0-9]* A )//g
