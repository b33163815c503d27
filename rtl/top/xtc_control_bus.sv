module xtc_control_bus (
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic                                    issue,
  input  logic [1:0]                              issue_partition,
  input  xtc_pkg::ctl_req_t                       issue_request,
  input  logic                                    bist_issue,
  output logic                                    busy,
  output logic [xtc_pkg::CTL_RSP_WIDTH-1:0]       response_data,
  output logic [7:0]                              bist_result,

  output logic [3:0]                              ctl_req_valid,
  input  logic [3:0]                              ctl_req_ready,
  output logic [3:0][xtc_pkg::CTL_REQ_WIDTH-1:0]  ctl_req_data,
  input  logic [3:0]                              ctl_rsp_valid,
  output logic [3:0]                              ctl_rsp_ready,
  input  logic [3:0][xtc_pkg::CTL_RSP_WIDTH-1:0]  ctl_rsp_data
);

  logic [3:0] issue_mask;
  logic [3:0] response_pending;
  logic [3:0] response_take;

  // one request at a time, a bist start goes to every partition
  assign issue_mask = bist_issue ? 4'b1111 : {4{issue}} & (4'b0001 << issue_partition);

  // Each partition has its own request, ready and response registers, so that each can be
  // placed at its partition. In shift mode a link into the next shift group has 4 ns.
  for (genvar p = 0; p < 4; p++) begin : g_request
    always_ff @(posedge clk) begin
      if (issue_mask[p]) begin
        if (bist_issue)
          ctl_req_data[p] <= {xtc_pkg::CTL_BIST, (xtc_pkg::CTL_REQ_WIDTH - 2)'(0)};
        else
          ctl_req_data[p] <= issue_request;
      end
    end
  end

  // requests, and ready only for a response that is awaited
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_req_valid <= 4'b0000;
      ctl_rsp_ready <= 4'b0000;
      response_pending <= 4'b0000;
    end else begin
      ctl_req_valid <= (ctl_req_valid & ~ctl_req_ready) | issue_mask;
      ctl_rsp_ready <= (ctl_rsp_ready & ~(ctl_rsp_valid & ctl_rsp_ready)) | issue_mask;
      response_pending <= (response_pending & ~response_take) | issue_mask;
    end
  end

  assign busy = |response_pending;

  // responses, registered per partition before the shared register
  logic [3:0]                               response_valid;
  logic [3:0][xtc_pkg::CTL_RSP_WIDTH-1:0]   response_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      response_valid <= 4'b0000;
    else
      response_valid <= ctl_rsp_valid & ctl_rsp_ready;
  end

  // The word is taken in every cycle and used only in the cycle after a handshake, so that valid
  // drives no data enable. In shift mode this link into the next group has 4 ns (run T10).
  for (genvar p = 0; p < 4; p++) begin : g_response
    always_ff @(posedge clk) begin
      response_word[p] <= ctl_rsp_data[p];
    end
  end

  assign response_take = response_valid;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (response_take[p])
        response_data <= response_word[p];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_result
    always_ff @(posedge clk) begin
      if (response_take[p])
        bist_result[2*p +: 2] <= response_word[p][1:0];
    end
  end

endmodule
