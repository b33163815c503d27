module xtc_part_input_skid #(
  parameter int WIDTH = 144
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic             capture_valid;
  logic             capture_ready;
  logic [WIDTH-1:0] capture_data;
  logic             captured;

  logic [WIDTH-1:0] fifo_data [2];
  logic [1:0]       fifo_count;
  logic             take_fifo;
  logic             push;
  logic [1:0]       push_slot;
  logic [1:0]       committed;

  // every input goes straight into a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_ready <= 1'b0;
    end else begin
      capture_valid <= in_valid;
      capture_ready <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= in_data;
  end

  assign captured = capture_valid & capture_ready;

  // the oldest beat is offered first, the input register only while the fifo is empty
  assign head_valid = (fifo_count != 2'd0) | captured;
  assign head_data = (fifo_count != 2'd0) ? fifo_data[0] : capture_data;

  assign take_fifo = pop & (fifo_count != 2'd0);
  assign push = captured & ~(pop & (fifo_count == 2'd0));
  assign push_slot = fifo_count - {1'b0, take_fifo};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
    end else begin
      fifo_count <= fifo_count + {1'b0, push} - {1'b0, take_fifo};
    end
  end

  always_ff @(posedge clk) begin
    if (push && push_slot == 2'd0) begin
      fifo_data[0] <= capture_data;
    end else if (take_fifo) begin
      fifo_data[0] <= fifo_data[1];
    end
    if (push && push_slot == 2'd1) begin
      fifo_data[1] <= capture_data;
    end
  end

  // the input register is overwritten every cycle, so ready is raised only when the fifo can take
  // both the beat in it and the one that the raised ready may still let in
  assign committed = fifo_count + {1'b0, captured} + {1'b0, in_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= committed < 2'd2;
    end
  end

  always @(posedge clk) begin
    if (push) begin
      assert (push_slot < 2'd2);
    end
  end

endmodule
