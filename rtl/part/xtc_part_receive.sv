module xtc_part_receive (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] part_id,

  input  logic       beat_valid,
  output logic       beat_ready,
  input  logic       beat_output,
  input  logic [1:0] beat_number,
  input  logic       beat_last,

  input  logic [1:0] set_busy,
  input  logic       pass_full,

  output logic [1:0] alloc,
  output logic [1:0] estimate_write,
  output logic [1:0] beat_index,
  output logic [1:0] last_received,
  output logic [1:0] output_received,
  output logic [1:0] upstream_arrival,
  output logic       pass_push
);

  logic receive_set;
  logic within_tone;
  logic target_free;
  logic accept;

  // beats are numbered from the own beat, which puts the upstream partition's beat at 3
  assign beat_index = beat_number - part_id;

  assign target_free = within_tone | ~set_busy[receive_set];
  assign accept = beat_valid & target_free & (~beat_output | ~pass_full);
  assign beat_ready = accept;

  always_comb begin
    alloc = 2'b00;
    estimate_write = 2'b00;
    last_received = 2'b00;
    output_received = 2'b00;
    upstream_arrival = 2'b00;
    alloc[receive_set] = accept & ~within_tone;
    estimate_write[receive_set] = accept & ~beat_output;
    last_received[receive_set] = accept & beat_last;
    output_received[receive_set] = accept & beat_output;
    upstream_arrival[receive_set] = accept & ~beat_output & (beat_index == 2'd3);
  end

  assign pass_push = accept & beat_output;

  // tone boundaries come from the last bit, since tone indices can repeat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_set <= 1'b0;
      within_tone <= 1'b0;
    end else if (accept) begin
      within_tone <= ~beat_last;
      if (beat_last) begin
        receive_set <= ~receive_set;
      end
    end
  end

endmodule
