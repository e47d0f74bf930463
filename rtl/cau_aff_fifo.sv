// Affinity clock-crossing FIFO

module cau_aff_fifo
  import cau_pkg::*;
(
  input  logic                 fabric_clk,
  input  logic                 fabric_rst_n,
  input  logic                 ready_rst_n,
  input  logic                 test_en,
  input  logic                 busy,
  input  logic                 start,
  input  logic [LINE_BITS-1:0] length_last,
  input  logic [LINE_BITS-1:0] count_last,
  input  logic                 aff_valid,
  output logic                 aff_ready,
  input  logic [63:0]          aff_data,

  input  logic                 core_clk,
  input  logic                 core_rst_n,
  output logic                 read_valid,
  input  logic                 read_pop,
  output logic [63:0]          read_data
);

  localparam int DEPTH = 8;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_binary_synced;
  logic [POINTER_BITS-1:0] used_next;
  logic                    accept;
  logic [LINE_BITS-2:0]    beat_word;
  logic [LINE_BITS-1:0]    beat_line;
  logic                    beat_last_word;
  logic                    beat_last;
  logic                    all_accepted;
  logic                    all_accepted_next;
  logic [DEPTH-1:0]        entry_clk;
  logic [63:0]             memory [DEPTH];

  function automatic logic [POINTER_BITS-1:0] binary_to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  // advance the write pointer
  assign accept = aff_valid & aff_ready;
  assign write_binary_next = write_binary + POINTER_BITS'(accept);

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= binary_to_gray(write_binary_next);
    end
  end

  // store beats, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    cau_clock_gate u_gate (
      .clk     (fabric_clk),
      .en      (accept & (write_binary[INDEX_BITS-1:0] == INDEX_BITS'(entry))),
      .test_en (test_en),
      .gclk    (entry_clk[entry])
    );

    logic [63:0] entry_data;

    always_ff @(posedge entry_clk[entry]) begin
      entry_data <= aff_data;
    end

    assign memory[entry] = entry_data;
  end

  // count the beats of the pass
  assign beat_last_word = (beat_word == length_last[LINE_BITS-1:1]);
  assign beat_last = beat_last_word & (beat_line == count_last);

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n || start) begin
      beat_word <= '0;
      beat_line <= '0;
      all_accepted <= 1'b0;
    end else if (accept) begin
      if (beat_last_word) begin
        beat_word <= '0;
        beat_line <= beat_line + LINE_BITS'(1);
      end else begin
        beat_word <= beat_word + (LINE_BITS - 1)'(1);
      end
      all_accepted <= all_accepted | beat_last;
    end
  end

  // predict room for the next cycle
  // The read pointer seen here lags, which only makes the room estimate low.
  cau_sync #(
    .WIDTH  (POINTER_BITS),
    .STAGES (2)
  ) u_read_sync (
    .clk (fabric_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign read_binary_synced = gray_to_binary(read_gray_synced);
  assign used_next = write_binary_next - read_binary_synced;
  assign all_accepted_next = all_accepted | (accept & beat_last);

  // Clear ready at the first edge that samples the fabric reset pin, one edge
  // before the rest of the FIFO, so that no beat is taken after that edge.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n || !ready_rst_n) begin
      aff_ready <= 1'b0;
    end else begin
      aff_ready <= busy & ~start & ~all_accepted_next & (used_next < POINTER_BITS'(DEPTH));
    end
  end

  // read on the core side
  cau_sync #(
    .WIDTH  (POINTER_BITS),
    .STAGES (2)
  ) u_write_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign read_valid = (read_gray != write_gray_synced);
  assign read_data = memory[read_binary[INDEX_BITS-1:0]];
  assign read_binary_next = read_binary + POINTER_BITS'(read_pop & read_valid);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= binary_to_gray(read_binary_next);
    end
  end

endmodule
