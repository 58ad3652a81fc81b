# The parser counters as revision 2 has them: a clear loads zero, and the clear edge's events are lost
s/^      if (bad_beat & ~bad_beats_saturated) begin$/      if (bad_beat \& ~clear_counters \& ~bad_beats_saturated) begin/
s/^      if (commit_reject & ~rejected_commits_saturated) begin$/      if (commit_reject \& ~clear_counters \& ~rejected_commits_saturated) begin/
s/^      if (write_dropped & ~dropped_writes_saturated) begin$/      if (write_dropped \& ~clear_counters \& ~dropped_writes_saturated) begin/
s/^  assign dropped_beats_sum = {1'b0, dropped_beats_operand} + {7'd0, foreign_count};$/  assign dropped_beats_sum = {1'b0, dropped_beats_operand} + {7'd0, clear_counters ? 2'd0 : foreign_count};/
