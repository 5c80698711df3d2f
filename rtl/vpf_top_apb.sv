module vpf_top_apb
  import vpf_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,

  // apb4 slave
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // crossing to the clk domain
  input  logic        clk_in_reset,
  output logic        request,
  output logic [4:0]  access_word,
  output logic        access_write,
  output logic [7:0]  access_wdata,
  output logic        access_wstrb,
  input  logic        acknowledge,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  localparam logic [31:0] ID_VALUE = 32'h5650_4601;

  logic       acknowledge_sync;
  logic       clk_reset_sync;
  logic       waiting;
  logic       pready_q;
  logic [9:0] word;
  logic       is_id;
  logic       is_status;
  logic       is_limit;
  logic       is_counter;
  logic       bad_access;
  logic       immediate;

  vpf_sync u_sync_acknowledge (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  vpf_sync u_sync_clk_reset (
    .clk      (pclk),
    .async_in (clk_in_reset),
    .sync_out (clk_reset_sync)
  );

  // address decode
  assign word = apb_paddr[11:2];
  assign is_id = (word == 10'h000);
  assign is_status = (word == 10'h001);
  assign is_limit = (word >= 10'h004) && (word <= 10'h008);
  assign is_counter = (word >= 10'h010) && (word <= 10'h01B);
  assign bad_access = !(is_id || is_status || is_limit || is_counter)
                      || (apb_pwrite && !is_limit)
                      || ((is_limit || is_counter) && clk_reset_sync);
  assign immediate = is_id || is_status || bad_access;

  // id, status and errors answer at once, the rest crosses with a four-phase handshake
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      request <= 1'b0;
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      pready_q <= 1'b0;
      if (!waiting) begin
        if (apb_psel && !pready_q) begin
          if (immediate) begin
            pready_q <= 1'b1;
            apb_pslverr <= bad_access;
            apb_prdata <= (bad_access || apb_pwrite) ? 32'd0 : (is_id ? ID_VALUE : {31'd0, clk_reset_sync});
          end else if (!acknowledge_sync) begin
            waiting <= 1'b1;
            request <= 1'b1;
          end
        end
      end else if (acknowledge_sync) begin
        waiting <= 1'b0;
        request <= 1'b0;
        pready_q <= 1'b1;
        apb_pslverr <= access_error;
        apb_prdata <= access_error ? 32'd0 : access_rdata;
      end else if (clk_reset_sync) begin
        waiting <= 1'b0;
        request <= 1'b0;
        pready_q <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
      end
    end
  end

  // qualified bus, loaded with the request
  always_ff @(posedge pclk) begin
    if (!waiting && !request) begin
      access_word <= word[4:0];
      access_write <= apb_pwrite;
      access_wdata <= apb_pwdata[7:0];
      access_wstrb <= apb_pstrb[0];
    end
  end

  // ready falls with presetn itself, before the synchronizer has seen it
  assign apb_pready = pready_q && presetn;

endmodule
