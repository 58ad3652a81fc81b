# Lane whose frame state latch loads on every clk_smp edge (bin == 8'd0 stuck at 1)
s/^    end else if (bin == 8'd0) begin$/    end else if (1'b1) begin/
