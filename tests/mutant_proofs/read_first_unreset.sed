# NCO with read_first left out of its reset: it takes frame_first at every clk edge
/^      read_first <= 1'b0;$/d
/^      read_first <= frame_first;$/d
/^  \/\/ Read data registers$/i\
  always_ff @(posedge clk) begin\
    read_first <= frame_first;\
  end\

