module xtc_packet_decoder
  import xtc_top_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              cin_valid,
  output logic                              cin_ready,
  input  logic [31:0]                       cin_data,
  input  logic                              cin_last,

  output logic                              reply_valid,
  input  logic                              reply_ready,
  output logic [31:0]                       reply_word,
  output logic                              reply_last,
  input  logic                              reply_sent,
  output logic                              error_reply,

  output logic                              control_issue,
  output logic [1:0]                        control_partition,
  output xtc_pkg::ctl_req_t                 control_request,
  output logic                              write_pending,
  output logic [4:0]                        write_group,
  input  logic                              control_busy,
  input  logic [xtc_pkg::CTL_RSP_WIDTH-1:0] control_response,

  output logic                              capture_arm,
  output logic                              capture_read,
  output logic [6:0]                        capture_slot,
  output logic [3:0]                        capture_line,
  input  logic                              capture_read_valid,
  input  logic [31:0]                       capture_word,
  input  logic [1:0]                        capture_state,

  output logic                              bist_start,
  input  logic [1:0]                        bist_state,

  output logic [1:0]                        status_index,
  input  logic [31:0]                       status_word
);

  typedef enum logic [3:0] {
    RECEIVE,
    CHECK,
    ALIGN,
    WRITE_ISSUE,
    WRITE_WAIT,
    READ_ISSUE,
    READ_WAIT,
    READ_HIGH,
    CAPTURE_ISSUE,
    CAPTURE_WAIT,
    REPLY_HEADER,
    REPLY_DATA,
    WAIT_SENT
  } state_t;

  state_t      state;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        packet_end;
  logic        receive_next;

  logic        header_seen;
  logic [4:0]  data_count;
  logic [3:0]  opcode;
  logic [23:0] echo;
  logic [4:0]  group;
  logic [3:0]  line;
  logic [6:0]  slot;
  logic        opcode_known;
  logic        length_right;
  logic        range_right;
  logic        bist_busy;
  logic        resource_busy;
  logic [3:0]  check_status;
  logic [3:0]  status;
  logic        reply_data;

  logic [4:0]  count;
  logic [2:0]  word;
  logic        shift;
  logic [31:0] shift_word;
  logic        row_clock;
  logic [31:0] row [16];

  // port registers
  always_ff @(posedge clk) begin
    word_data <= cin_data;
    word_last <= cin_last;
  end

  // cin_ready falls after the last word and rises again once the reply is out
  assign packet_end = state == RECEIVE && word_valid && word_last;
  assign receive_next = (state == RECEIVE && !packet_end) || (state == WAIT_SENT && reply_sent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      cin_ready <= 1'b0;
    end else begin
      word_valid <= cin_valid && cin_ready;
      cin_ready <= receive_next && !(cin_valid && cin_ready && cin_last);
    end
  end

  // request header
  always_ff @(posedge clk) begin
    if (state == RECEIVE && word_valid && !header_seen) begin
      opcode <= word_data[31:28];
      echo <= word_data[23:0];
    end
  end

  assign group = echo[20:16];
  assign line = echo[11:8];
  assign slot = echo[6:0];

  // whole-packet checks, in the order of the status codes
  assign opcode_known = opcode >= OP_COEF_WRITE && opcode <= OP_STATUS_READ;
  assign length_right = data_count == (opcode == OP_COEF_WRITE ? 5'd16 : 5'd0);
  assign range_right = !((opcode == OP_COEF_WRITE || opcode == OP_COEF_READ) && group > LAST_GROUP) && !(opcode == OP_CAPTURE_READ && slot > LAST_CAPTURE_SLOT);
  assign bist_busy = bist_state == BIST_DRAINING || bist_state == BIST_RUNNING;
  assign resource_busy = (opcode != OP_STATUS_READ && bist_busy) || (opcode == OP_CAPTURE_READ && capture_state != CAPTURE_DONE);

  always_comb begin
    if (!opcode_known)
      check_status = STATUS_UNKNOWN;
    else if (!length_right)
      check_status = STATUS_LENGTH;
    else if (!range_right)
      check_status = STATUS_RANGE;
    else if (resource_busy)
      check_status = STATUS_BUSY;
    else
      check_status = STATUS_DONE;
  end

  assign error_reply = state == CHECK && check_status != STATUS_DONE;
  assign capture_arm = state == CHECK && check_status == STATUS_DONE && opcode == OP_CAPTURE_ARM;
  assign bist_start = state == CHECK && check_status == STATUS_DONE && opcode == OP_BIST_START;

  // control requests, positions 2w and 2w+1 of the row
  assign control_issue = state == WRITE_ISSUE || state == READ_ISSUE;
  assign control_partition = line[3:2];

  always_comb begin
    control_request.op = state == READ_ISSUE ? xtc_pkg::CTL_READ : xtc_pkg::CTL_WRITE;
    control_request.last = word == 3'd7;
    control_request.group = group;
    control_request.line = line[1:0];
    control_request.word = word;
    control_request.data = {row[1], row[0]};
  end

  // from the first word sent until the last is answered
  assign write_pending = state == WRITE_ISSUE || state == WRITE_WAIT;
  assign write_group = group;

  // capture reads, one line at a time
  assign capture_read = state == CAPTURE_ISSUE;
  assign capture_slot = slot;
  assign capture_line = count[3:0];

  // reply
  assign reply_data = status == STATUS_DONE && (opcode == OP_COEF_READ || opcode == OP_CAPTURE_READ || opcode == OP_STATUS_READ);
  assign reply_valid = state == REPLY_HEADER || state == REPLY_DATA;
  assign status_index = count[1:0];

  always_comb begin
    if (state == REPLY_HEADER) begin
      reply_word = {opcode, status, echo};
      reply_last = !reply_data;
    end else begin
      reply_word = opcode == OP_STATUS_READ ? status_word : row[0];
      reply_last = count == (opcode == OP_STATUS_READ ? 5'd2 : 5'd15);
    end
  end

  // row buffer, a rotating shift register
  always_comb begin
    shift = 1'b0;
    shift_word = row[0];
    case (state)
      RECEIVE: begin
        shift = word_valid && header_seen;
        shift_word = word_data;
      end
      ALIGN: begin
        shift = count != 5'd0;
      end
      WRITE_WAIT: begin
        shift = count != 5'd0;
      end
      READ_WAIT: begin
        shift = !control_busy;
        shift_word = control_response[31:0];
      end
      READ_HIGH: begin
        shift = 1'b1;
        shift_word = control_response[63:32];
      end
      CAPTURE_WAIT: begin
        shift = capture_read_valid;
        shift_word = capture_word;
      end
      REPLY_DATA: begin
        shift = reply_ready;
      end
      default: begin
      end
    endcase
  end

  xtc_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (shift),
    .scan_en (scan_en),
    .gclk    (row_clock)
  );

  always_ff @(posedge row_clock) begin
    for (int i = 0; i < 15; i++)
      row[i] <= row[i+1];
    row[15] <= shift_word;
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RECEIVE;
      header_seen <= 1'b0;
      data_count <= 5'd0;
      status <= STATUS_DONE;
      count <= 5'd0;
      word <= 3'd0;
    end else begin
      case (state)
        RECEIVE: begin
          if (word_valid) begin
            header_seen <= !word_last;
            if (header_seen && data_count != 5'd31)
              data_count <= data_count + 5'd1;
            if (word_last)
              state <= CHECK;
          end
        end

        CHECK: begin
          status <= check_status;
          word <= 3'd0;
          count <= 5'd0;
          if (check_status != STATUS_DONE)
            state <= REPLY_HEADER;
          else if (opcode == OP_COEF_WRITE) begin
            // rotate the row from line order into issue positions
            count <= 5'(line) + 5'd1;
            state <= ALIGN;
          end else if (opcode == OP_COEF_READ)
            state <= READ_ISSUE;
          else if (opcode == OP_CAPTURE_READ)
            state <= CAPTURE_ISSUE;
          else
            state <= REPLY_HEADER;
        end

        ALIGN: begin
          if (count != 5'd0)
            count <= count - 5'd1;
          else if (opcode == OP_COEF_WRITE)
            state <= WRITE_ISSUE;
          else
            state <= REPLY_HEADER;
        end

        WRITE_ISSUE: begin
          count <= 5'd2;
          state <= WRITE_WAIT;
        end

        WRITE_WAIT: begin
          if (count != 5'd0)
            count <= count - 5'd1;
          else if (!control_busy) begin
            word <= word + 3'd1;
            if (word == 3'd7)
              state <= REPLY_HEADER;
            else
              state <= WRITE_ISSUE;
          end
        end

        READ_ISSUE: begin
          state <= READ_WAIT;
        end

        READ_WAIT: begin
          if (!control_busy)
            state <= READ_HIGH;
        end

        READ_HIGH: begin
          word <= word + 3'd1;
          if (word == 3'd7) begin
            // rotate the row from issue positions back into line order
            count <= 5'd15 - 5'(line);
            state <= ALIGN;
          end else
            state <= READ_ISSUE;
        end

        CAPTURE_ISSUE: begin
          state <= CAPTURE_WAIT;
        end

        CAPTURE_WAIT: begin
          if (capture_read_valid) begin
            count <= count + 5'd1;
            if (count == 5'd15)
              state <= REPLY_HEADER;
            else
              state <= CAPTURE_ISSUE;
          end
        end

        REPLY_HEADER: begin
          count <= 5'd0;
          if (reply_ready && reply_data)
            state <= REPLY_DATA;
          else if (reply_ready)
            state <= WAIT_SENT;
        end

        REPLY_DATA: begin
          if (reply_ready) begin
            count <= count + 5'd1;
            if (reply_last)
              state <= WAIT_SENT;
          end
        end

        WAIT_SENT: begin
          if (reply_sent) begin
            data_count <= 5'd0;
            state <= RECEIVE;
          end
        end

        default: begin
          state <= RECEIVE;
        end
      endcase
    end
  end

endmodule
