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
  output logic [xtc_pkg::CTL_REQ_WIDTH-1:0]       ctl_req_data,
  input  logic [3:0]                              ctl_rsp_valid,
  output logic [3:0]                              ctl_rsp_ready,
  input  logic [3:0][xtc_pkg::CTL_RSP_WIDTH-1:0]  ctl_rsp_data
);

  logic [3:0] issue_mask;
  logic [3:0] response_pending;
  logic [3:0] response_take;
  logic       response_enable;

  // one request at a time, a bist start goes to every partition
  assign issue_mask = bist_issue ? 4'b1111 : {4{issue}} & (4'b0001 << issue_partition);

  always_ff @(posedge clk) begin
    if (bist_issue)
      ctl_req_data <= {xtc_pkg::CTL_BIST, (xtc_pkg::CTL_REQ_WIDTH - 2)'(0)};
    else if (issue)
      ctl_req_data <= issue_request;
  end

  // requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_req_valid <= 4'b0000;
      response_pending <= 4'b0000;
      response_enable <= 1'b0;
    end else begin
      ctl_req_valid <= (ctl_req_valid & ~ctl_req_ready) | issue_mask;
      response_pending <= (response_pending & ~response_take) | issue_mask;
      response_enable <= 1'b1;
    end
  end

  assign busy = |response_pending;

  // responses
  assign ctl_rsp_ready = {4{response_enable}};
  assign response_take = ctl_rsp_valid & ctl_rsp_ready;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (response_take[p])
        response_data <= ctl_rsp_data[p];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_result
    always_ff @(posedge clk) begin
      if (response_take[p])
        bist_result[2*p +: 2] <= ctl_rsp_data[p][1:0];
    end
  end

endmodule
