// ----------------------------------------------------------------------------
// align_delay.sv    Delay line of selected codes on the 256x128 SRAM
// ----------------------------------------------------------------------------

module align_delay (
  input  logic        clk,
  input  logic        rst_n,

  // Selected codes, one cycle a half word
  input  logic [31:0] pair_code,
  input  logic [13:0] pair_index,
  input  logic        pair_valid,

  // Alignment control
  input  logic [3:0]  epoch,
  input  logic        epoch_advance,
  input  logic [9:0]  delay,

  // Reference codes, slot 0 the earlier sample
  output logic [31:0] reference_code,
  output logic [13:0] reference_index,
  output logic [1:0]  reference_valid
);

  // Half word: two code and index pairs, a valid bit and the epoch
  localparam int HALF_CODE0  = 0;
  localparam int HALF_INDEX0 = 16;
  localparam int HALF_CODE1  = 23;
  localparam int HALF_INDEX1 = 39;
  localparam int HALF_VALID  = 46;
  localparam int HALF_EPOCH  = 47;
  localparam int HALF_WIDTH  = 51;

  localparam logic [9:0] FILL_LIMIT = 10'd1023;

  logic [8:0]            half_count;
  logic [HALF_WIDTH-1:0] half_current;
  logic [HALF_WIDTH-1:0] half_previous;
  logic [7:0]            read_address;
  // Bits 63:51 of each half are written as zero and not read.
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0]          read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [HALF_WIDTH-1:0] word_low;
  logic [HALF_WIDTH-1:0] word_high;
  logic [HALF_WIDTH-1:0] half_word;
  logic [HALF_WIDTH-1:0] half_late;
  logic [HALF_WIDTH-1:0] reference_half;
  logic [15:0]           previous_code;
  logic [6:0]            previous_index;
  logic                  previous_valid;
  logic [3:0]            previous_epoch;
  logic [9:0]            fill;
  logic [9:0]            distance;
  logic                  current_usable;
  logic                  previous_usable;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  assign half_current = {epoch, pair_valid, pair_index[13:7], pair_code[31:16],
                         pair_index[6:0], pair_code[15:0]};

  // Odd cycles write the word of the last two cycles, even cycles read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_count    <= 9'd0;
      half_previous <= '0;
    end else begin
      half_count    <= half_count + 9'd1;
      half_previous <= half_current;
    end
  end

  // The read trails the write by delay[9:2] + 1 words (1 to 256). At 256 the
  // word is read one cycle before it is rewritten.
  assign read_address = half_count[8:1] - delay[9:2] - 8'd1;

  sram_sp256x128 u_memory (
    .clk        (clk),
    .enable     (rst_n),
    .write_en   (half_count[0]),
    .addr       (half_count[0] ? half_count[8:1] : read_address),
    .write_data ({13'd0, half_current, 13'd0, half_previous}),
    .read_data  (read_data)
  );

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  // The word read on an even cycle is held for the next two cycles, low half
  // first. Delay bit 1 adds one cycle, and bit 0 pairs each observed sample
  // with the code one sample earlier by holding the previous half.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_low  <= '0;
      word_high <= '0;
      half_late <= '0;
    end else begin
      if (half_count[0]) begin
        word_low  <= read_data[HALF_WIDTH-1:0];
        word_high <= read_data[64 +: HALF_WIDTH];
      end
      half_late <= half_word;
    end
  end

  assign half_word      = half_count[0] ? word_high : word_low;
  assign reference_half = delay[1] ? half_late : half_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_code  <= 16'd0;
      previous_index <= 7'd0;
      previous_valid <= 1'b0;
      previous_epoch <= 4'd0;
    end else begin
      previous_code  <= reference_half[HALF_CODE1 +: 16];
      previous_index <= reference_half[HALF_INDEX1 +: 7];
      previous_valid <= reference_half[HALF_VALID];
      previous_epoch <= reference_half[HALF_EPOCH +: 4];
    end
  end

  // --------------------------------------------------------------------------
  // Fill counter
  // --------------------------------------------------------------------------

  // The SRAM has no reset. A half is usable only if it was written since the
  // last reset or epoch change, that is, if it is less than fill cycles old.
  always_ff @(posedge clk) begin
    if (!rst_n || epoch_advance) begin
      fill <= 10'd0;
    end else if (fill != FILL_LIMIT) begin
      fill <= fill + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distance <= 10'd4;
    end else begin
      distance <= {1'b0, delay[9:1]} + 10'd4;
    end
  end

  assign current_usable  = fill >= distance;
  assign previous_usable = fill > distance;

  // --------------------------------------------------------------------------
  // Reference output
  // --------------------------------------------------------------------------

  // References in flight belong to the old epoch once it advances.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_code  <= 32'd0;
      reference_index <= 14'd0;
      reference_valid <= 2'd0;
    end else if (epoch_advance) begin
      reference_valid <= 2'd0;
    end else if (delay[0]) begin
      reference_code[15:0]  <= previous_code;
      reference_index[6:0]  <= previous_index;
      reference_valid[0]    <= previous_usable && previous_valid && previous_epoch == epoch;
      reference_code[31:16] <= reference_half[HALF_CODE0 +: 16];
      reference_index[13:7] <= reference_half[HALF_INDEX0 +: 7];
      reference_valid[1]    <= current_usable && reference_half[HALF_VALID] &&
                               reference_half[HALF_EPOCH +: 4] == epoch;
    end else begin
      reference_code[15:0]  <= reference_half[HALF_CODE0 +: 16];
      reference_index[6:0]  <= reference_half[HALF_INDEX0 +: 7];
      reference_valid[0]    <= current_usable && reference_half[HALF_VALID] &&
                               reference_half[HALF_EPOCH +: 4] == epoch;
      reference_code[31:16] <= reference_half[HALF_CODE1 +: 16];
      reference_index[13:7] <= reference_half[HALF_INDEX1 +: 7];
      reference_valid[1]    <= current_usable && reference_half[HALF_VALID] &&
                               reference_half[HALF_EPOCH +: 4] == epoch;
    end
  end

endmodule
