module xtc_part_coef_port
  import xtc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     request_valid,
  input  logic [CTL_REQ_WIDTH-1:0] request_data,
  output logic                     request_pop,
  output logic                     response_valid,
  input  logic                     response_ready,
  output logic [CTL_RSP_WIDTH-1:0] response_data,

  input  logic [1:0]               sequencer_read,
  input  logic [1:0][8:0]          sequencer_addr,
  input  logic [1:0][63:0]         coef_pins,

  input  logic [YDEPTH-1:0]        tag_valid,
  input  logic [YDEPTH-1:0][4:0]   tag_group,
  input  logic                     second_visit,
  input  logic [4:0]               visit_group,
  input  logic                     pending_valid,
  input  logic [4:0]               pending_group,
  input  logic                     start,
  input  logic                     start_sweep,
  input  logic [4:0]               start_group,
  output logic                     lock_active,
  output logic [4:0]               lock_group,

  output logic                     bist_start,
  input  logic                     bist_busy,
  input  logic                     bist_done,
  input  logic [1:0]               bist_fail,

  output logic [1:0]               sram_men,
  output logic [1:0]               sram_wen,
  output logic [1:0]               sram_ren,
  output logic [1:0][8:0]          sram_addr,
  output logic [63:0]              sram_din
);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    READ_WAIT,
    READ_CAPTURE,
    BIST_WAIT,
    RESPOND
  } state_t;

  state_t     state;
  ctl_req_t   request;
  logic       target;
  logic [8:0] address;
  logic       write;
  logic       read;

  assign request = ctl_req_t'(request_data);
  assign target = request.word[0] ^ request.line[0];
  assign address = {request.group, request.line, request.word[2:1]};
  assign write = request.op == CTL_WRITE;
  assign read = request.op == CTL_READ;

  // a row is written only while no tone of its group lies between its two visits
  logic group_in_use;

  always_comb begin
    group_in_use = second_visit & (visit_group == request.group);
    group_in_use = group_in_use | (pending_valid & (pending_group == request.group));
    group_in_use = group_in_use | (start & ~start_sweep & (start_group == request.group));
    for (int entry = 0; entry < YDEPTH; entry++) begin
      group_in_use = group_in_use | (tag_valid[entry] & (tag_group[entry] == request.group));
    end
  end

  // sram access in cycles the lanes leave free
  logic [1:0] access;

  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      access[memory] = (state == ACCESS) & (target == memory[0]) & ~sequencer_read[memory];
      sram_men[memory] = sequencer_read[memory] | access[memory];
      sram_wen[memory] = access[memory] & write;
      sram_ren[memory] = sequencer_read[memory] | (access[memory] & ~write);
      sram_addr[memory] = sequencer_read[memory] ? sequencer_addr[memory] : address;
    end
  end

  assign sram_din = request.data;
  assign bist_start = (state == IDLE) & request_valid & (request.op == CTL_BIST);

  // one response for every request
  assign response_valid = state == RESPOND;
  assign request_pop = response_valid & response_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lock_active <= 1'b0;
      lock_group <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (request_valid) begin
            if (write) begin
              if (lock_active || !group_in_use) begin
                state <= ACCESS;
                lock_active <= 1'b1;
                lock_group <= request.group;
              end
            end else if (read) begin
              state <= ACCESS;
            end else if (request.op == CTL_BIST) begin
              state <= BIST_WAIT;
            end else begin
              state <= RESPOND;
            end
          end
        end
        ACCESS: begin
          if (|access) begin
            if (write) begin
              state <= RESPOND;
              if (request.last) begin
                lock_active <= 1'b0;
              end
            end else begin
              state <= READ_WAIT;
            end
          end
        end
        READ_WAIT: begin
          state <= READ_CAPTURE;
        end
        READ_CAPTURE: begin
          state <= RESPOND;
        end
        BIST_WAIT: begin
          if (!bist_busy && bist_done) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (response_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read data are two cycles behind the access
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      response_data <= '0;
    end else if (state == READ_CAPTURE) begin
      response_data <= coef_pins[target];
    end else if (state == BIST_WAIT) begin
      response_data <= {62'd0, bist_fail};
    end
  end

endmodule
