# Probe whose captured_phase[2] reads inverted wherever it is used; the hold comes an odd or even
# number of edges after the capture, depending on the subchannel
s/^        captured_phase <= phase;$/        captured_phase <= phase;\
      end else begin\
        captured_phase[2] <= ~captured_phase[2];/
s/^        held_phase <= captured_phase;$/        held_phase <= captured_phase ^ 24'h00_0004;/
