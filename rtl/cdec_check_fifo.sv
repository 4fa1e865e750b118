// ============================================================
// cdec_check_fifo.sv  Descriptor buffer of the check unit
// ============================================================

module cdec_check_fifo
  import cdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  block_desc_t push_data,
  output logic        full,

  input  logic        pop,
  output block_desc_t head,
  output logic        empty
);

  localparam int DEPTH = 4;

  // ----------------------------------------------------------
  // Pointers and fill level
  // ----------------------------------------------------------
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      if (push && !pop)
        count <= count + 3'd1;
      else if (pop && !push)
        count <= count - 3'd1;
    end
  end

  assign full  = count == 3'(DEPTH);
  assign empty = count == 3'd0;

  // ----------------------------------------------------------
  // Entries
  // ----------------------------------------------------------
  block_desc_t entry_data [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    block_desc_t stored;

    cdec_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == 2'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry_data[entry] = stored;
  end

  assign head = entry_data[read_pointer];

endmodule
