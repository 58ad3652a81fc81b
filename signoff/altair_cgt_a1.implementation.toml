# altair_cgt_a1: the metal-only fix A1 on the release 2.1 top (A0), the same at both speed grades

# A1 layout, and the patched RTL synthesized again, which the equivalence check compares it with
[files]
synth = "build/altair_cgt_a1/synth/netlist.v"
def = "build/altair_cgt_a1/final.def"
gds = "build/altair_cgt_a1/final.gds"
