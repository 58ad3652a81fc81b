# altair_cgt_a1: the metal-only fix A1 on the release 2.1 top (A0), the same at both speed grades

# A1 layout, and the patched RTL synthesized again, which the equivalence check compares it with
[files]
synth = "build/altair_cgt_a1/synth/netlist.v"
def = "build/altair_cgt_a1/final.def"
gds = "build/altair_cgt_a1/final.gds"

# Base masks: A1 is judged against the 2.1 top's routed layout (A0), in metal alone. Every cell, its
# place and master, the clock tree and the pins stay, and the six layers from Via4 up are held, so
# only Metal1 to Metal4 and Via1 to Via3 may differ.
[frozen]
start = "build/altair_cgt/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "A1 is a metal-only fix of the 2.1 top (specification, section Release 2.2: metal-only fix of the configuration counts at a clear)"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets rerouted: the 33 nets whose pins the change moves (20 of the base: two clear leaves, the
# inverted clear tap, the two count bits, the event and not-full nets of rejected_commits[0] and
# dropped_writes[0], the inverted Q of bad_beats[0], the two dropped_beats D nets and the eight tie
# nets of the two groups; and the 13 outputs of the spare gates), and the six held neighbours
# that the fix stage's routing rounds release where the router's pin access meets their wiring
# (released_nets.txt beside the fix's DEFs): 39.
[[goal]]
figure = "nets_rerouted"
max = 39
