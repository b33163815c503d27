module xtc_part_ystore
  import xtc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [127:0]           push_beat,
  input  logic [4:0]             push_group,
  input  logic                   pop,
  output logic [3:0][31:0]       y,
  output logic [YDEPTH-1:0]      tag_valid,
  output logic [YDEPTH-1:0][4:0] tag_group
);

  localparam int POINTER_BITS = index_bits(YDEPTH);

  logic [127:0]            entries [YDEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    y_gclk;

  // pointers and tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      tag_valid <= '0;
    end else begin
      if (push) begin
        tag_valid[write_pointer] <= 1'b1;
        write_pointer <= (write_pointer == POINTER_BITS'(YDEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        tag_valid[read_pointer] <= 1'b0;
        read_pointer <= (read_pointer == POINTER_BITS'(YDEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      tag_group[write_pointer] <= push_group;
    end
  end

  // entries
  for (genvar entry = 0; entry < YDEPTH; entry++) begin : g_entry
    logic         gclk;
    logic [127:0] value;

    xtc_clock_gate u_gate (
      .clk     (clk),
      .enable  (push & (write_pointer == POINTER_BITS'(entry))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= push_beat;
    end

    assign entries[entry] = value;
  end

  // y of the visit in progress
  xtc_clock_gate u_y_gate (
    .clk     (clk),
    .enable  (push | pop),
    .scan_en (scan_en),
    .gclk    (y_gclk)
  );

  always_ff @(posedge y_gclk) begin
    y <= push ? push_beat : entries[read_pointer];
  end

  always @(posedge clk) begin
    if (push) begin
      assert (!tag_valid[write_pointer]);
    end
    if (pop) begin
      assert (tag_valid[read_pointer]);
    end
  end

endmodule
