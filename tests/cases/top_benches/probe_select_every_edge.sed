# Probe that loads the parser's subchannel on every clk_smp edge (the NCO's frame start stuck at 1)
s/^      if (phase_frame_start) begin$/      if (1'b1) begin/
