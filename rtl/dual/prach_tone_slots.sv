// Tone slots

module prach_tone_slots (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         slot_read,
  input  logic         slot_select,
  input  logic [7:0]   slot_address,
  output logic [127:0] slot_data,
  input  logic         write_valid,
  input  logic [8:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         write_flush,
  output logic         write_done,
  input  logic         engine_write,
  input  logic [127:0] engine_write_data,
  input  logic         side_live
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][8:0]   entry_address;
  logic [ENTRIES-1:0][127:0] entry_data;
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0] entry_load;
  logic [1:0]         head;
  logic [1:0]         tail;
  logic               head_slot;
  logic               write_go;
  logic [1:0]         macro_read;
  logic [1:0]         macro_write;
  logic [1:0]         macro_enable;
  logic [7:0]         macro_address [2];
  logic [127:0]       macro_read_data [2];
  logic               read_pending;
  logic               read_slot;
  logic               data_clk;

  // Writes wait in a four-entry buffer and take any cycle in which the engine
  // leaves their slot alone. The decompressor's credits keep it from
  // overflowing. Four entries cover the credit loop of about seven cycles at
  // the fastest section rate (8-bit samples, a word every fronthaul cycle).
  assign head_slot = entry_address[head][8];
  assign write_go = entry_valid[head] & ~write_flush & ~((slot_read | engine_write) & (slot_select == head_slot));

  always_ff @(posedge clk) begin
    if (!rst_n || write_flush) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      if (write_valid) begin
        entry_valid[tail] <= 1'b1;
        tail <= tail + 2'd1;
      end
      if (write_go) begin
        entry_valid[head] <= 1'b0;
        head <= head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_done <= 1'b0;
    end else begin
      write_done <= write_go;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    assign entry_load[entry] = write_valid & ~write_flush & (tail == entry[1:0]);

    prach_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    logic [8:0]   address;
    logic [127:0] data;

    always_ff @(posedge entry_clk[entry]) begin
      address <= write_address;
      data <= write_data;
    end

    assign entry_address[entry] = address;
    assign entry_data[entry] = data;
  end

  // macros: the engine's read and write always win
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic engine_access;
    logic [127:0] macro_write_data;

    logic engine_writes;

    assign engine_access = (slot_read | engine_write) & (slot_select == slot[0]);
    assign engine_writes = engine_write & (slot_select == slot[0]);
    assign macro_read[slot] = slot_read & (slot_select == slot[0]);
    assign macro_write[slot] = (write_go & (head_slot == slot[0])) | engine_writes;
    assign macro_enable[slot] = macro_read[slot] | macro_write[slot];
    assign macro_address[slot] = engine_access ? slot_address : entry_address[head][7:0];
    assign macro_write_data = engine_writes ? engine_write_data : entry_data[head];

    prach_sram_256x128 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (macro_enable[slot]),
      .write      (macro_write[slot]),
      .address    (macro_address[slot]),
      .write_data (macro_write_data),
      .read_data  (macro_read_data[slot])
    );
  end

`ifndef SYNTHESIS
  // Judge live side bits only after the first reset. Synthesis leaves out this flag.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // no section word lands on a slot's side words while they are live
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && side_live && write_go) begin
      assert (!(head_slot == slot_select && entry_address[head][7:0] >= 8'd210));
    end
  end
`endif

  // return read data from a register two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      read_pending <= slot_read;
      read_slot <= slot_select;
    end
  end

  prach_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    slot_data <= macro_read_data[read_slot];
  end

endmodule
