# Slot control wrapper of the Compact lane taking the page from address bit 7, which is always zero,
# so both pages fall on one and a table write acts at once instead of at its commit
s/({a_address\[8\], a_address\[6:0\]})/({a_address[7], a_address[6:0]})/
s/({b_address\[8\], b_address\[6:0\]})/({b_address[7], b_address[6:0]})/
