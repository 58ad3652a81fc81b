# NCO whose write-back address comes from the bin count again, not from the carried read address
s/^      accumulator_write_address <= word_address;$/      accumulator_write_address <= bin - 8'd6;/
