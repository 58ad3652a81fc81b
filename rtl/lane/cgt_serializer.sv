// Beat to sample serializer on clk_smp. The held clk_d4 beat is captured one clk_smp
// period after the clk_d4 edge that launched it, when the frame timer's bin count
// shows beat start, and is then shifted out one bin per cycle. Bins of a beat
// with valid low, or of a configuration beat, leave as zero samples.
module cgt_serializer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [1:0]  beat_phase,
  input  logic [95:0] beat_data,
  input  logic        beat_valid,
  input  logic        beat_config,
  output logic [23:0] sample
);

  logic        capture;
  logic [95:0] shift;
  logic        keep;

  assign capture = beat_phase == 2'd0;

  // Beat shift register
  always_ff @(posedge clk) begin
    if (capture) begin
      shift <= beat_data;
    end else begin
      shift[71:0] <= shift[95:24];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      keep <= 1'b0;
    end else if (capture) begin
      keep <= beat_valid & ~beat_config;
    end
  end

  // Sample register, zero for dropped beats
  always_ff @(posedge clk) begin
    sample <= keep ? shift[23:0] : 24'd0;
  end

endmodule
