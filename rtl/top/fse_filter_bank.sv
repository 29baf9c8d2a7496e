// ----------------------------------------------------------------------------
// fse_filter_bank.sv : one bank of counting Bloom filter counters
// ----------------------------------------------------------------------------
module fse_filter_bank
  import fse_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                clear_write,
  input  logic [ADDR_W-1:0]   clear_address,
  input  logic                lookup_next,
  input  logic                lookup_read,
  input  logic [FILTER_W-1:0] lookup_index,
  output logic                nonzero,
  input  logic                op_valid,
  input  logic                op_decrement,
  input  logic [FILTER_W-1:0] op_index,
  output logic                op_ready,
  input  logic                write_hold,
  output logic                write_done
);

  // Index fields: SRAM select, word address, counter offset
  localparam int SELECT   = FILTER_W - 1;
  localparam int OFFSET_W = FILTER_W - 1 - ADDR_W;
  localparam int ADDR_LSB = OFFSET_W;
  localparam int COUNTERS = WORD_W / COUNTER_W;

  logic                  op_fire;
  logic                  write_fire;

  logic [1:0]            ram_enable;
  logic                  ram_write;
  logic [ADDR_W-1:0]     ram_address;
  logic [WORD_W-1:0]     ram_write_data;
  logic [WORD_W-1:0]     ram_read_data [2];

  logic                  lookup_select;
  logic [OFFSET_W-1:0]   lookup_offset;
  logic [WORD_W-1:0]     lookup_word;

  logic                  read_valid;
  logic                  read_select;
  logic [ADDR_W-1:0]     read_address;
  logic [COUNTERS-1:0]   read_counter;
  logic                  read_decrement;

  logic                  write_valid;
  logic                  write_select;
  logic [ADDR_W-1:0]     write_address;
  logic [WORD_W-1:0]     write_word;
  logic                  write_clk;

  logic                  forward;
  logic [WORD_W-1:0]     base_word;
  logic [COUNTER_W-1:0]  counter;
  logic [COUNTER_W-1:0]  counter_next;
  logic [WORD_W-1:0]     modified_word;

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------
  // A read may leave the modified word waiting in the write register only when
  // the next cycle has no lookup read, so that the word is written there. A
  // decrement's write can be held, so no read follows it that closely.
  assign op_ready   = ~clear_write & ~lookup_read & ~write_valid
                    & (~read_valid | (~lookup_next & ~read_decrement));
  assign op_fire    = op_valid & op_ready;
  assign write_fire = write_valid & ~clear_write & ~lookup_read & ~write_hold;
  assign write_done = write_fire;

  always_comb begin
    if (clear_write) begin
      ram_address = clear_address;
    end else if (lookup_read) begin
      ram_address = lookup_index[SELECT-1:ADDR_LSB];
    end else if (write_valid) begin
      ram_address = write_address;
    end else begin
      ram_address = op_index[SELECT-1:ADDR_LSB];
    end
  end

  assign ram_write      = clear_write | write_fire;
  assign ram_write_data = clear_write ? '0 : write_word;

  for (genvar ram = 0; ram < 2; ram++) begin : g_ram
    assign ram_enable[ram] = clear_write
                           | (lookup_read & (lookup_index[SELECT] == 1'(ram)))
                           | (write_fire & (write_select == 1'(ram)))
                           | (op_fire & (op_index[SELECT] == 1'(ram)));

    fse_sram_256x128 u_ram (
      .clk        (clk),
      .enable     (ram_enable[ram]),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (ram_read_data[ram])
    );
  end

  // --------------------------------------------------------------------------
  // Lookup read
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (lookup_read) begin
      lookup_select <= lookup_index[SELECT];
      lookup_offset <= lookup_index[OFFSET_W-1:0];
    end
  end

  assign lookup_word = ram_read_data[lookup_select];

  always_ff @(posedge clk) begin
    nonzero <= |lookup_word[lookup_offset*COUNTER_W +: COUNTER_W];
  end

  // --------------------------------------------------------------------------
  // Counter operation read
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= op_fire;
    end
  end

  // The counter is held one-hot, so that its decode stays off the modify path
  always_ff @(posedge clk) begin
    if (op_fire) begin
      read_select    <= op_index[SELECT];
      read_address   <= op_index[SELECT-1:ADDR_LSB];
      read_counter   <= COUNTERS'(1) << op_index[OFFSET_W-1:0];
      read_decrement <= op_decrement;
    end
  end

  // --------------------------------------------------------------------------
  // Modify
  // --------------------------------------------------------------------------
  // The SRAM read this word before the pending write of the same cycle, so the
  // pending word is taken in its place. The write register then holds the
  // previous operation's word, which allows the address compare to be made a
  // cycle early and kept off the modify path.
  always_ff @(posedge clk) begin
    forward <= read_valid
             & (read_select == op_index[SELECT])
             & (read_address == op_index[SELECT-1:ADDR_LSB]);
  end

  assign base_word = forward ? write_word : ram_read_data[read_select];

  always_comb begin
    counter = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      counter |= base_word[index*COUNTER_W +: COUNTER_W] & {COUNTER_W{read_counter[index]}};
    end
  end

  always_comb begin
    if (&counter) begin
      counter_next = counter;
    end else if (read_decrement) begin
      counter_next = counter - 1'b1;
    end else begin
      counter_next = counter + 1'b1;
    end
  end

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      modified_word[index*COUNTER_W +: COUNTER_W] = read_counter[index]
                                                  ? counter_next
                                                  : base_word[index*COUNTER_W +: COUNTER_W];
    end
  end

  // --------------------------------------------------------------------------
  // Write register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (read_valid) begin
      write_valid <= 1'b1;
    end else if (write_fire) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      write_select  <= read_select;
      write_address <= read_address;
    end
  end

  fse_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= modified_word;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Synthesis defines SYNTHESIS and reads none of this. The checks start at the
  // first reset, because gate simulation begins from random state.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // The modified word needs a free write register
  write_free : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ~read_valid | ~write_valid | write_fire);

  no_underflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ~read_valid | ~read_decrement | (counter != '0));
`endif

endmodule
