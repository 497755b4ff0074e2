// ----------------------------------------------------------------------------
// engine_bank.sv    Accumulator bank, conflict queue and read-modify-write
// ----------------------------------------------------------------------------

module engine_bank #(
  parameter int BANK  = 0,
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  channel,

  // Host or sequencer access, always taken
  input  logic        access_valid,
  input  logic        access_write,
  input  logic        access_pending,
  input  logic        access_direct,
  input  logic [2:0]  access_table,
  input  logic [4:0]  access_word,
  input  logic [23:0] access_data,

  // Updates of the cycle, slot 0 first
  input  logic [1:0]  arrival_valid,
  input  logic [13:0] arrival_entry,
  input  logic [47:0] arrival_delta,

  // Result, one edge after the write
  output logic        result_valid,
  output logic        result_retire,
  output logic        result_pending,
  output logic        result_direct,
  output logic        result_host,
  output logic [2:0]  result_table,
  output logic [6:0]  result_entry,
  output logic [23:0] result_value,

  output logic [1:0]  drop,
  output logic        busy
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int PLACE_BITS = COUNT_BITS + 1;

  // --------------------------------------------------------------------------
  // Arrivals for this bank
  // --------------------------------------------------------------------------

  logic [1:0]  arrival_hit;
  logic [4:0]  arrival_word [2];
  logic [23:0] arrival_step [2];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      arrival_hit[slot] = arrival_valid[slot] && arrival_entry[7*slot +: 2] == 2'(BANK);
      arrival_word[slot] = arrival_entry[7*slot+2 +: 5];
      arrival_step[slot] = arrival_delta[24*slot +: 24];
    end
  end

  // --------------------------------------------------------------------------
  // Slot arbitration: access, queue head, slot 0, slot 1
  // --------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] queue_count;
  logic [4:0]            queue_word [DEPTH];
  logic [23:0]           queue_step [DEPTH];

  logic take_access;
  logic take_head;
  logic take_first;
  logic take_second;

  assign take_access = access_valid;
  assign take_head = !access_valid && queue_count != 0;
  assign take_first = !access_valid && queue_count == 0 && arrival_hit[0];
  assign take_second = !access_valid && queue_count == 0 && !arrival_hit[0] && arrival_hit[1];

  logic        take_valid;
  logic        take_update;
  logic        take_write;
  logic        take_pending;
  logic        take_direct;
  logic [2:0]  take_table;
  logic [4:0]  take_word;
  logic [23:0] take_step;
  logic [6:0]  take_address;

  assign take_valid = take_access || take_head || take_first || take_second;
  assign take_update = !take_access;
  assign take_write = take_access && access_write;
  assign take_pending = take_access ? access_pending : 1'b1;
  assign take_direct = take_access && access_direct;
  assign take_table = take_access ? access_table : channel;
  assign take_address = {take_table[2:1], take_word};

  always_comb begin
    if (take_access) begin
      take_word = access_word;
      take_step = access_write ? access_data : 24'd0;
    end else if (take_head) begin
      take_word = queue_word[0];
      take_step = queue_step[0];
    end else if (take_first) begin
      take_word = arrival_word[0];
      take_step = arrival_step[0];
    end else begin
      take_word = arrival_word[1];
      take_step = arrival_step[1];
    end
  end

  // --------------------------------------------------------------------------
  // Conflict queue
  // --------------------------------------------------------------------------

  logic                  join_first;
  logic                  join_second;
  logic [PLACE_BITS-1:0] first_place;
  logic [PLACE_BITS-1:0] second_place;
  logic                  accept_first;
  logic                  accept_second;

  // Room is counted after the head leaves, so an arrival can use the place
  // that the head frees in the same cycle.
  assign join_first = arrival_hit[0] && !take_first;
  assign join_second = arrival_hit[1] && !take_second;
  assign first_place = PLACE_BITS'(queue_count) - PLACE_BITS'(take_head);
  assign accept_first = join_first && first_place < PLACE_BITS'(DEPTH);
  assign second_place = first_place + PLACE_BITS'(accept_first);
  assign accept_second = join_second && second_place < PLACE_BITS'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= COUNT_BITS'(second_place + PLACE_BITS'(accept_second));
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < DEPTH; place++) begin
      if (take_head && place < DEPTH - 1) begin
        queue_word[place] <= queue_word[place + 1];
        queue_step[place] <= queue_step[place + 1];
      end
      if (accept_first && first_place == PLACE_BITS'(place)) begin
        queue_word[place] <= arrival_word[0];
        queue_step[place] <= arrival_step[0];
      end
      if (accept_second && second_place == PLACE_BITS'(place)) begin
        queue_word[place] <= arrival_word[1];
        queue_step[place] <= arrival_step[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= '0;
    end else begin
      drop <= 2'(join_first && !accept_first) + 2'(join_second && !accept_second);
    end
  end

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  logic        stage_valid;
  logic        stage_update;
  logic        stage_write;
  logic        stage_pending;
  logic        stage_direct;
  logic [2:0]  stage_table;
  logic [4:0]  stage_word;
  logic [23:0] stage_step;
  logic        stage_writes;
  logic        forward;
  logic        select_low;
  logic        select_high;
  logic        select_last;
  logic        write_low;
  logic        write_high;

  // The request in the stage writes on the edge that issues this read, and a
  // read on the edge of a write returns the old word. Its word and half are
  // compared here, a cycle early, and the operand selects are registered, so
  // the SRAM read cycle holds only an AND-OR select ahead of the adder. A
  // write selects no operand and adds its data to zero.
  assign stage_writes = stage_valid && (stage_update || stage_write);
  assign forward = stage_writes
                && {stage_table[2:1], stage_word} == take_address
                && stage_table[0] == take_table[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      select_low <= 1'b0;
      select_high <= 1'b0;
      select_last <= 1'b0;
    end else begin
      stage_valid <= take_valid;
      select_low <= take_valid && !take_write && !forward && !take_table[0];
      select_high <= take_valid && !take_write && !forward && take_table[0];
      select_last <= take_valid && !take_write && forward;
    end
  end

  always_ff @(posedge clk) begin
    stage_update <= take_update;
    stage_write <= take_write;
    stage_pending <= take_pending;
    stage_direct <= take_direct;
    stage_table <= take_table;
    stage_word <= take_word;
    stage_step <= take_step;
    write_low <= !take_table[0];
    write_high <= take_table[0];
  end

  // --------------------------------------------------------------------------
  // Bank macro
  // --------------------------------------------------------------------------

  // Bits 63:56 and 31:24 of each word are never written or read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] new_value;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign write_data = {8'h00, new_value, 8'h00, new_value};
  // The half flags are registers of their own, so that the 48 mask pins do
  // not load the table number that the forwarding compare reads.
  assign write_mask = {8'h00, {24{write_high}}, 8'h00, {24{write_low}}};

  sram_rf128x64 u_bank (
    .clk        (clk),
    .read_en    (take_valid),
    .read_addr  (take_address),
    .read_data  (read_data),
    .write_en   (stage_writes),
    .write_addr ({stage_table[2:1], stage_word}),
    .write_data (write_data),
    .write_mask (write_mask)
  );

  // --------------------------------------------------------------------------
  // Forwarding and saturating add
  // --------------------------------------------------------------------------

  logic [23:0] last_value;

  // Reads carry a zero step and writes select no operand, so one adder
  // serves updates, writes and reads.
  engine_adder u_adder (
    .select_low  (select_low),
    .select_high (select_high),
    .select_last (select_last),
    .read_low    (read_data[23:0]),
    .read_high   (read_data[55:32]),
    .last_value  (last_value),
    .step        (stage_step),
    .result      (new_value)
  );

  // Last-write register, loaded on every edge. It holds only the value,
  // since the match is already registered, and it doubles as the result
  // value. The operand selects use it only after a write.
  always_ff @(posedge clk) begin
    last_value <= new_value;
  end

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_retire <= stage_update;
    result_pending <= stage_pending && stage_writes;
    result_direct <= stage_direct;
    result_host <= !stage_update && !stage_write && !stage_direct;
    result_table <= stage_table;
    result_entry <= {stage_word, 2'(BANK)};
  end

  assign result_value = last_value;

  assign busy = queue_count != 0 || stage_valid || result_valid;

endmodule
