module xtc_part_pass_buffer
  import xtc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [RING_WIDTH-1:0] push_data,
  input  logic                  pop,
  output logic [RING_WIDTH-1:0] head,
  output logic                  full
);

  localparam int DEPTH = 4;

  logic [RING_WIDTH-1:0] entries [DEPTH];
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            count;

  assign head = entries[read_pointer];
  assign full = count == 3'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b0, push} - {2'b0, pop};
    end
  end

  // the free entry at the write pointer takes every beat to keep push off the data enable
  always_ff @(posedge clk) begin
    if (!full) begin
      entries[write_pointer] <= push_data;
    end
  end

  always @(posedge clk) begin
    if (push && !pop) begin
      assert (!full);
    end
    if (pop) begin
      assert (count != 3'd0);
    end
  end

endmodule
