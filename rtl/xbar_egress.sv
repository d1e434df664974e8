// Egress port of one tile
//
// A grant starts a copy of the granted cell, one beat per cycle for four cycles, from its
// crosspoint queue into this port. The copy never stalls, so the port takes a grant only while it
// holds fewer than two cells (granted and not yet sent), and it keeps up to seven beats in a
// buffer behind the output register. A beat goes straight into the output register when the
// buffer is empty and the register is free, which keeps the first beat one cycle after its read.
module xbar_egress
  import xbar_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             grant_valid,
  input  logic [PORTS-1:0][DATA_WIDTH-1:0] read_data,
  input  logic [PORTS-1:0][TAG_WIDTH-1:0]  read_tag,
  output logic                             room,
  output logic                             cell_sent,
  output logic                             eg_valid,
  input  logic                             eg_ready,
  output logic [DATA_WIDTH-1:0]            eg_data,
  output logic                             eg_last,
  output logic [TAG_WIDTH-1:0]             eg_tag
);

  localparam int BEAT_WIDTH = $clog2(BEATS);
  localparam int ENTRIES = 2 * BEATS - 1;
  localparam int POINTER_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(ENTRIES - 1);
  localparam logic [BEAT_WIDTH-1:0] LAST_BEAT = BEAT_WIDTH'(BEATS - 1);

  // Copy from the granted queue
  logic                  copying;
  logic [BEAT_WIDTH-1:0] copy_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copying <= 1'b0;
      copy_beat <= '0;
    end else if (grant_valid) begin
      copying <= 1'b1;
      copy_beat <= BEAT_WIDTH'(1);
    end else if (copying) begin
      copying <= (copy_beat != LAST_BEAT);
      copy_beat <= copy_beat + 1'b1;
    end
  end

  logic                  in_valid;
  logic [DATA_WIDTH-1:0] in_data;
  logic [TAG_WIDTH-1:0]  in_tag;

  assign in_valid = grant_valid | copying;

  always_comb begin
    in_data = '0;
    in_tag = '0;
    for (int p = 0; p < PORTS; p++) begin
      in_data = in_data | read_data[p];
      in_tag = in_tag | read_tag[p];
    end
  end

  // Output handshake
  logic buffer_empty;
  logic out_load;
  logic from_buffer;
  logic bypass;
  logic push;
  logic last_sent;

  assign out_load = ~eg_valid | eg_ready;
  assign from_buffer = out_load & ~buffer_empty;
  assign bypass = out_load & buffer_empty & in_valid;
  assign push = in_valid & ~bypass;
  assign last_sent = eg_valid & eg_ready & eg_last;

  // Beat buffer
  // Every arriving beat is written at the write pointer, which moves only on a push, so the
  // entry enables do not wait for eg_ready.
  logic [POINTER_WIDTH-1:0]              write_pointer;
  logic [POINTER_WIDTH-1:0]              read_pointer;
  logic [COUNT_WIDTH-1:0]                count;
  logic [ENTRIES-1:0][DATA_WIDTH-1:0]    buffer_data;
  logic [DATA_WIDTH-1:0]                 buffer_head;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                  entry_clk;
    logic [DATA_WIDTH-1:0] data;

    xbar_icg u_icg (
      .clk    (clk),
      .en     (in_valid & (write_pointer == POINTER_WIDTH'(e))),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
    end

    assign buffer_data[e] = data;
  end

  always_comb begin
    buffer_head = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      buffer_head = buffer_head | ({DATA_WIDTH{read_pointer == POINTER_WIDTH'(e)}} & buffer_data[e]);
    end
  end

  assign buffer_empty = (count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (from_buffer) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(from_buffer);
    end
  end

  // Tag of the cell waiting behind the output
  // At most two cells are held, so one cell's tag sits in eg_tag and the other's here.
  logic [TAG_WIDTH-1:0] pending_tag;

  always_ff @(posedge clk) begin
    if (push & grant_valid) begin
      pending_tag <= in_tag;
    end
  end

  // Output register
  logic [BEAT_WIDTH-1:0] out_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
      eg_last <= 1'b0;
      out_beat <= '0;
    end else if (out_load) begin
      eg_valid <= ~buffer_empty | in_valid;
      if (~buffer_empty | in_valid) begin
        eg_last <= (out_beat == LAST_BEAT);
        out_beat <= out_beat + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (from_buffer) begin
      eg_data <= buffer_head;
    end else if (bypass) begin
      eg_data <= in_data;
    end
    if ((from_buffer | bypass) & (out_beat == '0)) begin
      eg_tag <= from_buffer ? pending_tag : in_tag;
    end
  end

  // Cells held and room for one more
  logic [1:0] cells;
  logic [1:0] cells_next;

  assign cells_next = cells + 2'(grant_valid) - 2'(last_sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cells <= 2'd0;
      room <= 1'b1;
      cell_sent <= 1'b0;
    end else begin
      cells <= cells_next;
      room <= (cells_next < 2'd2);
      cell_sent <= last_sent;
    end
  end

endmodule
