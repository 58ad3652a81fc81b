# Table port whose frequency table port A is enabled in every cycle (write_frequency stuck at 1 in the enable)
s/^  assign frequency_enable = table_busy | write_frequency;$/  assign frequency_enable = table_busy | 1'b1;/
