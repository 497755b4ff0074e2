// ----------------------------------------------------------------------------
// scan_shift_tb.sv    Shift test through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Width = 36;
`else
  localparam int Width = 4;
`endif

  localparam real    Period      = 10.0;
  localparam int     Margin      = 64;
  localparam int     ReportLimit = 5;

  logic             scan_clk = 1'b0;
  logic [Width-1:0] scan_in  = '0;
  wire  [Width-1:0] scan_out;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  // Functional clocks stay low and every enable and reset is inactive, so
  // only scan_mode can open the clock paths.
`ifdef SCAN_TOP
  fulmar_dpd dut (
    .clk_a         (1'b0),
    .clk_b         (1'b0),
    .scan_clk      (scan_clk),
    .obs_clk       (1'b0),
    .core_rst_n    (1'b1),
    .ctl_rst_n     (1'b1),
    .obs_rst_n     (1'b1),
    .rate_sel      (1'b0),
    .up_data       ('0),
    .dac_data      (),
    .obs_data      ('0),
    .obs_valid     (1'b0),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .ctl_clk_out   (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  dpd_lane dut (
    .clk         (scan_clk),
    .clk_en      (1'b0),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .tbl_wr_en   (1'b0),
    .in_data     ('0),
    .obs_code    (),
    .obs_index   (),
    .out_data    (),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .tbl_wr_addr ('0),
    .tbl_wr_data ('0)
  );
`endif

  // --------------------------------------------------------------------------
  // Chain list
  // --------------------------------------------------------------------------

  int chain_count = 0;
  int flop_count  = 0;
  int length  [Width];
  bit present [Width];

  task automatic read_chains(input string path);
    int    handle;
    int    line_number;
    string line;
    int    index;
    int    chain_length;
    int    bit_in;
    int    bit_out;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("scan: FAIL, cannot open chain file %s", path);
      $fatal(1);
    end

    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] != "c") begin
        continue;
      end
      if ($sscanf(line, "chain %d length %d input scan_in[%d] output scan_out[%d]",
                  index, chain_length, bit_in, bit_out) != 4
          || bit_in != bit_out || bit_in < 0 || bit_in >= Width || chain_length < 1
          || present[bit_in]) begin
        $display("scan: FAIL, %s line %0d not understood: %s", path, line_number, line);
        $fatal(1);
      end
      present[bit_in] = 1'b1;
      length[bit_in]  = chain_length;
      chain_count++;
      flop_count += chain_length;
    end
    $fclose(handle);

    for (int b = 0; b < Width; b++) begin
      if (!present[b]) begin
        $display("scan: FAIL, %s has no chain on scan_in[%0d]", path, b);
        $fatal(1);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Each chain gets a walking one, an alternating run and a pseudo-random
  // run, each of chain length plus margin. A stage that is missing or added
  // moves the walking one by a cycle, so the length is checked exactly. The
  // walking one and the random run differ between chains, so that two
  // crossed chains of equal length are told apart.
  function automatic bit pattern_bit(int chain_bit, int position, int run);
    int          phase;
    int          offset;
    logic [31:0] state;

    phase  = position / run;
    offset = position % run;
    case (phase)
      0:       return offset == 1 + chain_bit;
      1:       return offset[0];
      default: begin
        state = 32'h1234_5678 ^ (chain_bit << 16) ^ offset;
        state = state * 32'h9E37_79B1;
        return state[27] ^ state[13];
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  int run       [Width];
  int mismatches[Width];
  int total_mismatches = 0;

  initial begin
    string path;
    int    netlist_flops;
    int    cycle;
    int    longest;
    bit    expected;
    int    position;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan: FAIL, no +chains=FILE given");
      $fatal(1);
    end
    read_chains(path);

    // Flop count against the netlist
    if (!$value$plusargs("flops=%d", netlist_flops)) begin
      $display("scan: FAIL, no +flops=COUNT given");
      $fatal(1);
    end
    if (netlist_flops != flop_count) begin
      $display("scan: FAIL, the netlist has %0d scan flip-flops and the chains %0d", netlist_flops, flop_count);
      $fatal(1);
    end

    longest = 0;
    for (int b = 0; b < Width; b++) begin
      run[b] = length[b] + Margin;
      if (longest < 3 * run[b] + length[b]) begin
        longest = 3 * run[b] + length[b];
      end
    end

    // scan_in changes at the falling edge, and scan_out is sampled just
    // before the next rising edge. Every SDFH stage inverts, so a chain of
    // odd length delivers the complement of what entered.
    for (cycle = 0; cycle < longest; cycle++) begin
      for (int b = 0; b < Width; b++) begin
        scan_in[b] = cycle < 3 * run[b] ? pattern_bit(b, cycle, run[b]) : 1'b0;
      end
      #(Period / 2) scan_clk = 1'b1;
      #(Period / 2 - 0.1);

      for (int b = 0; b < Width; b++) begin
        position = cycle - length[b] + 1;
        if (position < 0 || position >= 3 * run[b]) begin
          continue;
        end
        expected = pattern_bit(b, position, run[b]) ^ length[b][0];
        if (scan_out[b] !== expected) begin
          mismatches[b]++;
          if (mismatches[b] <= ReportLimit) begin
            $display("scan: scan_out[%0d] cycle %0d bit %0d reads %b, expected %b",
                     b, cycle, position, scan_out[b], expected);
          end
        end
      end
      #0.1 scan_clk = 1'b0;
    end

    // Result
    for (int b = 0; b < Width; b++) begin
      $display("scan: scan_in[%0d]  length %5d  mismatches %0d", b, length[b], mismatches[b]);
      total_mismatches += mismatches[b];
    end
    $display("scan: %0d chains, %0d flops, %0d mismatches", chain_count, flop_count, total_mismatches);
    if (total_mismatches != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
