// ----------------------------------------------------------------------------
// reg_axi.sv    AXI4-Lite slave in front of the register file
// ----------------------------------------------------------------------------

module reg_axi (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Lite
  // Address bits 1:0 are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Register file access
  output logic        write_strobe,
  output logic [13:0] write_word,
  output logic [31:0] write_data,
  output logic [3:0]  write_strb,
  input  logic        write_error,
  output logic [13:0] read_word,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic       write_ready;
  logic       write_idle;
  logic       response_valid;
  logic [1:0] response;
  logic       read_ready;
  logic       read_idle;
  logic       read_valid;
  logic [1:0] read_response;

  // --------------------------------------------------------------------------
  // Write address and data
  // --------------------------------------------------------------------------

  // Ready is raised one cycle after both valids, so that the address and data
  // are taken from flops when the register file decodes them.
  assign write_idle = !write_ready && !response_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
    end else if (write_ready) begin
      write_ready <= 1'b0;
    end else if (write_idle && s_axi_awvalid && s_axi_wvalid) begin
      write_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word <= '0;
      write_data <= '0;
      write_strb <= '0;
    end else if (write_idle && s_axi_awvalid && s_axi_wvalid) begin
      write_word <= s_axi_awaddr[15:2];
      write_data <= s_axi_wdata;
      write_strb <= s_axi_wstrb;
    end
  end

  // Ready and valid are forced low by the asynchronously asserted reset,
  // because ctl_clk stops while core and ctl reset are both asserted and
  // the registers behind them are not cleared before the first edge.
  assign write_strobe  = write_ready;
  assign s_axi_awready = write_ready & rst_n;
  assign s_axi_wready  = write_ready & rst_n;

  // --------------------------------------------------------------------------
  // Write response
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response       <= RESP_OKAY;
    end else if (write_ready) begin
      response_valid <= 1'b1;
      response       <= write_error ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axi_bready) begin
      response_valid <= 1'b0;
    end
  end

  assign s_axi_bvalid = response_valid & rst_n;
  assign s_axi_bresp  = response & {2{rst_n}};

  // --------------------------------------------------------------------------
  // Read address
  // --------------------------------------------------------------------------

  assign read_idle = !read_ready && !read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
    end else if (read_ready) begin
      read_ready <= 1'b0;
    end else if (read_idle && s_axi_arvalid) begin
      read_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (read_idle && s_axi_arvalid) begin
      read_word <= s_axi_araddr[15:2];
    end
  end

  assign s_axi_arready = read_ready & rst_n;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_response <= RESP_OKAY;
      s_axi_rdata   <= '0;
    end else if (read_ready) begin
      read_valid    <= 1'b1;
      read_response <= read_error ? RESP_SLVERR : RESP_OKAY;
      s_axi_rdata   <= read_data;
    end else if (s_axi_rready) begin
      read_valid    <= 1'b0;
    end
  end

  assign s_axi_rvalid = read_valid & rst_n;
  assign s_axi_rresp  = read_response & {2{rst_n}};

endmodule
