# The collision counter loads the collisions of the clear edge in place of zero, as the parser's
# counters do on A1
/end else if (clear_counters) begin/{
n
s/collisions <= 8'd0;/collisions <= {5'd0, collision_count};/
}
