# Probe that loads the parser's subchannel on every clk_smp edge (bin == SELECT_LEAD stuck at 1)
s/^    end else if (bin == SELECT_LEAD) begin$/    end else if (1'b1) begin/
