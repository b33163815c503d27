module xtc_mbist #(
  parameter int WIDTH = 64,
  parameter int COUNT = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   busy,
  output logic                   done,
  output logic [COUNT-1:0]       fail,
  output logic                   bist_en,
  output logic                   bist_men,
  output logic                   bist_wen,
  output logic                   bist_ren,
  output logic [8:0]             bist_addr,
  output logic [WIDTH-1:0]       bist_din,
  output logic                   bist_hold,
  input  logic [COUNT*WIDTH-1:0] dout
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ENABLE,
    MARCH,
    GUARD,
    DISABLE
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [8:0] address;
  logic       phase;

  logic descending;
  logic single;
  logic write_cycle;
  logic write_value;
  logic read_value;
  logic last_address;
  logic element_done;

  logic read_issued;
  logic read_compare;
  logic expect_issued;
  logic expect_compare;

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign single = (element == 3'd0) | (element == 3'd5);
  assign write_cycle = (element == 3'd0) | (~single & phase);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign last_address = descending ? (address == 9'd0) : (address == 9'd511);
  assign element_done = last_address & (single | phase);

  // A reset clears the state between two edges, so A_BIST_EN is held one more edge from a flop
  // that rst_n does not clear, with the functional enables still held off, to keep the guard
  // cycles around its fall.
  logic enable_held;

  always_ff @(posedge clk) begin
    enable_held <= (state == ENABLE) | (state == MARCH);
  end

  assign busy = state != IDLE;
  assign bist_hold = (state != IDLE) | enable_held;
  assign bist_en = (state == ENABLE) | (state == MARCH) | (state == GUARD) | enable_held;
  assign bist_men = state == MARCH;
  assign bist_wen = bist_men & write_cycle;
  assign bist_ren = bist_men & ~write_cycle;
  assign bist_addr = address;
  assign bist_din = {WIDTH{write_value}};

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      address <= 9'd0;
      phase <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= HOLD;
            done <= 1'b0;
          end
        end
        HOLD: begin
          state <= ENABLE;
        end
        ENABLE: begin
          state <= MARCH;
          element <= 3'd0;
          address <= 9'd0;
          phase <= 1'b0;
        end
        MARCH: begin
          if (!single) begin
            phase <= ~phase;
          end
          if (element_done) begin
            if (element == 3'd5) begin
              state <= GUARD;
            end
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
          end else if (single || phase) begin
            address <= descending ? address - 9'd1 : address + 9'd1;
          end
        end
        GUARD: begin
          state <= DISABLE;
        end
        DISABLE: begin
          state <= IDLE;
          done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read data reach the compare two cycles after the read, from the registers at the sram pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_compare <= 1'b0;
      expect_issued <= 1'b0;
      expect_compare <= 1'b0;
      fail <= '0;
    end else begin
      read_issued <= bist_ren;
      read_compare <= read_issued;
      expect_issued <= read_value;
      expect_compare <= expect_issued;
      if (state == IDLE && start) begin
        fail <= '0;
      end else if (read_compare) begin
        for (int memory = 0; memory < COUNT; memory++) begin
          if (dout[memory*WIDTH +: WIDTH] != {WIDTH{expect_compare}}) begin
            fail[memory] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
