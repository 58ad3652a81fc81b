# Probe whose held_phase[2] reads inverted wherever it is used, its own hold path included
s/^        held_phase <= captured_phase;$/        held_phase <= captured_phase;\
      end else begin\
        held_phase[2] <= ~held_phase[2];/
s/^        probe_phase <= held_phase;$/        probe_phase <= held_phase ^ 24'h00_0004;/
