// APB slave on pclk that hands each access to the mclk register file by a four-phase handshake.
module mcs_apb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,               // bits 1:0 are ignored
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Handshake towards mclk
  output logic        req,
  output logic        hold_write,
  output logic [9:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack,
  input  logic        link_up,
  output logic        link_seen,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error
);

  // The mclk side shows link_up within about four pclk cycles after its reset ends,
  // so an access waits up to eight cycles for it before failing.
  localparam logic [2:0] LINK_WAIT = 3'd7;

  logic       ack_sync;
  logic       link_sync;
  logic       pready_q;
  logic       access;
  logic       issue;
  logic [2:0] link_wait;

  // SYNCHRONIZERS
  mcs_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (clk),
    .async_in ({ack, link_up}),
    .sync_out ({ack_sync, link_sync})
  );

  // The mclk side keeps link_up low after a reset until this copy shows it low.
  assign link_seen = link_sync;

  // An access waits in its access phase until the previous handshake has closed.
  assign access = psel && penable && !pready_q && !req && !ack_sync;
  assign issue  = access && link_sync;

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req      <= 1'b0;
      pready_q <= 1'b0;
      pslverr  <= 1'b0;
      prdata   <= '0;
    end else begin
      pready_q <= 1'b0;
      if (req && !link_sync) begin
        // The mclk domain went into reset with the access open.
        req      <= 1'b0;
        pready_q <= 1'b1;
        pslverr  <= 1'b1;
        prdata   <= '0;
      end else if (req && ack_sync) begin
        req      <= 1'b0;
        pready_q <= 1'b1;
        pslverr  <= resp_error;
        prdata   <= resp_rdata;
      end else if (issue) begin
        req      <= 1'b1;
      end else if (access && link_wait == LINK_WAIT) begin
        // The mclk domain is in reset.
        pready_q <= 1'b1;
        pslverr  <= 1'b1;
        prdata   <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !access || issue) begin
      link_wait <= '0;
    end else if (link_wait != LINK_WAIT) begin
      link_wait <= link_wait + 3'd1;
    end
  end

  // The hold registers have no reset: a pclk reset must not move them while mclk may still sample them.
  always_ff @(posedge clk) begin
    if (issue) begin
      hold_write <= pwrite;
      hold_addr  <= paddr;
      hold_wdata <= pwdata;
    end
  end

  // A reset arriving between edges must drop pready at once.
  assign pready = pready_q && rst_n;

endmodule
