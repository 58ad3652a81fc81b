# Packer with pair_valid left out of its reset, so out_valid starts unknown
/if (!rst_smp_n) begin/,/end else if (pair_strobe) begin/{
  /pair_valid <= 1'b0;/d
}
