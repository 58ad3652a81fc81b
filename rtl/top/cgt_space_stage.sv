// Space stage: the lanes' slots are registered here and each output port takes the
// slot that names it. When several lanes name one port in one slot, an unmuted slot wins
// over a muted one and then the lowest lane wins, and the port counts one collision.
// Only slots marked valid by their lane are written, and none of a frame that a move or
// relock cut, whose tag the timer names.
module cgt_space_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][23:0] slot_data,
  input  logic [3:0][7:0]  slot_bin,
  input  logic [3:0][1:0]  slot_port,
  input  logic [3:0]       slot_mute,
  input  logic [3:0][7:0]  slot_tag,
  input  logic [3:0]       slot_valid,
  input  logic             cut_active,
  input  logic [7:0]       cut_tag,
  output logic [3:0]       write_enable,
  output logic [3:0][8:0]  write_address,
  output logic [3:0][31:0] write_data,
  input  logic             clear_counters,
  output logic [7:0]       collisions,
  output logic             stream_valid
);

  logic [3:0][23:0] data_captured;
  logic [3:0][7:0]  bin_captured;
  logic [3:0][1:0]  port_captured;
  logic [3:0]       mute_captured;
  logic [3:0][7:0]  tag_captured;
  logic [3:0]       valid_captured;
  logic [3:0]       cut_captured;
  logic [3:0][3:0]  request;
  logic [3:0][3:0]  unmuted;
  logic [3:0][3:0]  candidates;
  logic [3:0][1:0]  winner;
  logic [3:0]       collision;
  logic [2:0]       collision_count;
  logic [8:0]       collision_sum;

  // Slot registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_captured <= 4'd0;
      cut_captured <= 4'd0;
    end else begin
      valid_captured <= slot_valid;
      for (int lane = 0; lane < 4; lane++) begin
        cut_captured[lane] <= cut_active & (slot_tag[lane] == cut_tag);
      end
    end
  end

  always_ff @(posedge clk) begin
    data_captured <= slot_data;
    bin_captured <= slot_bin;
    port_captured <= slot_port;
    mute_captured <= slot_mute;
    tag_captured <= slot_tag;
  end

  // Per-port arbitration
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      for (int lane = 0; lane < 4; lane++) begin
        request[port][lane] = valid_captured[lane] & ~cut_captured[lane] & (port_captured[lane] == port[1:0]);
        unmuted[port][lane] = request[port][lane] & ~mute_captured[lane];
      end
      candidates[port] = (|unmuted[port]) ? unmuted[port] : request[port];
      casez (candidates[port])
        4'b???1: winner[port] = 2'd0;
        4'b??10: winner[port] = 2'd1;
        4'b?100: winner[port] = 2'd2;
        default: winner[port] = 2'd3;
      endcase
      collision[port] = (request[port] & (request[port] - 4'd1)) != 4'd0;
    end
  end

  // Crossbar
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      write_enable[port] = |request[port];
      write_address[port] = {tag_captured[winner[port]][0], bin_captured[winner[port]]};
      write_data[port] = {tag_captured[winner[port]], data_captured[winner[port]]};
    end
  end

  // Collision counter
  assign collision_count = {2'd0, collision[0]} + {2'd0, collision[1]} + {2'd0, collision[2]} + {2'd0, collision[3]};
  assign collision_sum = {1'b0, collisions} + {6'd0, collision_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collisions <= 8'd0;
    end else if (clear_counters) begin
      collisions <= 8'd0;
    end else if (collision_sum[8]) begin
      collisions <= 8'hFF;
    end else begin
      collisions <= collision_sum[7:0];
    end
  end

  // Any lane has started sending processed frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
    end else if (|valid_captured) begin
      stream_valid <= 1'b1;
    end
  end

endmodule
