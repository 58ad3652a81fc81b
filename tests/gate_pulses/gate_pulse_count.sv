// Clock pulses of one gated bank in each input frame, against the number that its schedule gives
module gate_pulse_count #(
  parameter string BANK = "",
  parameter int PULSES_PER_FRAME = 1,
  parameter int FRAMES_MIN = 50
) (
  input logic clk,
  input logic clk_gated,
  input logic clk_d4,
  input logic frame_start,
  input logic locked
);

  int pulses = 0;
  int edges = 0;
  int frames = 0;
  int errors = 0;
  int window_pulses = 0;
  int window_edges = 0;
  bit window_open = 1'b0;
  bit start_seen = 1'b0;

  // A gated pulse must rise with its source clock. The gate's output follows its input, so the
  // source has already risen when the pulse rises.
  always @(posedge clk_gated) begin
    pulses++;
    if (clk !== 1'b1) begin
      errors++;
      if (errors <= 5) begin
        $display("ERROR gate %s: pulse rises at %0t while its source clock is %b", BANK, $realtime, clk);
      end
    end
  end

  always @(posedge clk) begin
    edges++;
  end

  always @(posedge clk_d4) begin
    if (frame_start & locked) begin
      start_seen = 1'b1;
    end
  end

  // Windows close half a clk_smp cycle after the frame's first clk_d4 edge, so that a pulse on
  // that edge always falls in the window that it closes, whatever the order of the processes.
  always @(negedge clk) begin
    if (start_seen) begin
      start_seen = 1'b0;
      if (window_open) begin
        frames++;
        if (pulses - window_pulses != PULSES_PER_FRAME) begin
          errors++;
          if (errors <= 5) begin
            $display("ERROR gate %s: %0d pulses in frame %0d of %0d clk_smp edges, expected %0d", BANK,
                     pulses - window_pulses, frames, edges - window_edges, PULSES_PER_FRAME);
          end
        end
      end
      window_open = 1'b1;
      window_pulses = pulses;
      window_edges = edges;
    end
  end

  function automatic bit passed();
    $display("gate %s: %0d pulses in %0d clk_smp edges, %0d whole frames after the lock checked, %0d errors",
             BANK, pulses, edges, frames, errors);
    if (frames < FRAMES_MIN) begin
      $display("ERROR gate %s: only %0d frames checked, at least %0d expected", BANK, frames, FRAMES_MIN);
      return 1'b0;
    end
    return errors == 0;
  endfunction

endmodule
