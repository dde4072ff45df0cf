// One side of the packet path's reset handshake between the two clock domains.
// An own reset starts an episode that blocks this side, holds for HOLD_CYCLES so the
// other side has surely seen it and stopped, clears the pointers and ends once the
// other side has answered. The other side's episode blocks this side and clears its
// pointers while it lasts. The side runs again only when neither episode nor answer is seen.
module cdc_path_reset #(
  parameter int HOLD_CYCLES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_episode,
  input  logic peer_ack,
  output logic episode,
  output logic ack,
  output logic run,
  output logic clear,
  output logic peer_episode_seen
);

  localparam int COUNT_WIDTH = $clog2(HOLD_CYCLES + 2);
  localparam logic [COUNT_WIDTH-1:0] HOLD_END = COUNT_WIDTH'(HOLD_CYCLES);

  logic peer_episode_sync;
  logic peer_ack_sync;
  logic [COUNT_WIDTH-1:0] hold_count;
  logic own_clear;

  sync_2ff #(.WIDTH(2)) u_peer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({peer_episode, peer_ack}),
    .q({peer_episode_sync, peer_ack_sync})
  );

  // Own episode
  assign own_clear = episode && hold_count == HOLD_END && peer_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      episode <= 1'b1;
      hold_count <= '0;
    end else if (episode) begin
      if (hold_count != HOLD_END || peer_ack_sync) begin
        hold_count <= hold_count + 1'b1;
      end
      // The episode ends one cycle after the clear, so the pointers settle before the other side sees the end
      if (hold_count > HOLD_END) begin
        episode <= 1'b0;
        hold_count <= '0;
      end
    end
  end

  // Answer to the other side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= peer_episode_sync;
    end
  end

  assign clear = own_clear || peer_episode_sync;
  assign run = !episode && !peer_episode_sync && !peer_ack_sync;
  assign peer_episode_seen = peer_episode_sync;

endmodule
