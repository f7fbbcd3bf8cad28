// mclk side of the APB handshake.
module mcs_apb_bridge (
  input  logic        clk,
  input  logic        rst_n,

  // Handshake from pclk
  input  logic        req,
  output logic        ack,
  output logic        link_up,
  input  logic        link_seen,           // pclk side's copy of link_up
  output logic [31:0] resp_rdata,
  output logic        resp_error,

  // Register file
  output logic        access,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // Three cycles cover the skew between the two synchronizers, whose inputs can change on the
  // same pclk edge.
  localparam logic [1:0] QUIET = 2'd3;

  logic       req_sync;
  logic       seen_sync;
  logic       down_seen;
  logic [1:0] quiet;

  mcs_sync u_req_sync (
    .clk      (clk),
    .async_in (req),
    .sync_out (req_sync)
  );

  mcs_sync u_seen_sync (
    .clk      (clk),
    .async_in (link_seen),
    .sync_out (seen_sync)
  );

  // LINK
  // After a reset, link_up rises only once the pclk side has shown that it saw link_up low, and
  // the request has then read low for QUIET cycles. The pclk side ends with an error any request
  // that it raised on a stale link_up, so such a request is never served, however short the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_seen <= 1'b0;
      quiet     <= '0;
      link_up   <= 1'b0;
    end else begin
      if (!seen_sync) down_seen <= 1'b1;
      if (req_sync || !down_seen) quiet <= '0;
      else if (quiet != QUIET) quiet <= quiet + 2'd1;
      if (quiet == QUIET) link_up <= 1'b1;
    end
  end

  // HANDSHAKE
  assign access = req_sync && link_up && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n || !req_sync) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end
  end

  // Response stays stable from the rise of ack until the next request.
  always_ff @(posedge clk) begin
    if (access) begin
      resp_rdata <= reg_rdata;
      resp_error <= reg_error;
    end
  end

endmodule
