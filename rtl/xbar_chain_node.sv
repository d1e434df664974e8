// Register chain node and tile registers
//
// Chain bytes pass an input register and an output register, so every frame leaves two cycles
// after it enters. A request whose tile field matches this tile is answered in place: the header
// leaves with its response bit set and the four data bytes are replaced by the register's value
// after the access. The value is captured when the header passes, so a counter is never read torn.
module xbar_chain_node
  import xbar_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] tile_id,
  input  logic       chain_in_valid,
  input  logic [7:0] chain_in_data,
  output logic       chain_out_valid,
  output logic [7:0] chain_out_data,
  input  logic       cell_sent,
  input  logic       overdue_grant,
  output logic       grant_enable
);

  // Pin register
  logic       in_valid;
  logic [7:0] in_data;

  always_ff @(posedge clk) begin
    in_valid <= chain_in_valid;
    in_data <= chain_in_data;
  end

  // Frame position
  // A byte is the header when it follows an idle cycle or the last byte of a frame.
  logic [2:0] position;
  logic       header;

  assign header = in_valid & (position == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 3'd0;
    end else if (in_valid & (position != 3'd4)) begin
      position <= position + 3'd1;
    end else begin
      position <= 3'd0;
    end
  end

  // Tile registers
  logic [31:0] cells_count;
  logic [31:0] overdue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cells_count <= '0;
      overdue_count <= '0;
    end else begin
      if (cell_sent) begin
        cells_count <= cells_count + 32'd1;
      end
      if (overdue_grant) begin
        overdue_count <= overdue_count + 32'd1;
      end
    end
  end

  logic [1:0]  header_register;
  logic [31:0] register_value;

  assign header_register = in_data[CHAIN_REG_LSB +: 2];

  always_comb begin
    case (header_register)
      TILE_REG_ID: register_value = {29'd0, tile_id};
      TILE_REG_CTRL: register_value = {31'd0, grant_enable};
      TILE_REG_CELLS: register_value = cells_count;
      TILE_REG_OVERDUE: register_value = overdue_count;
    endcase
  end

  // Access decode
  logic        own_request;
  logic        owned;
  logic        control_write;
  logic [31:0] response_value;

  assign own_request = ~in_data[CHAIN_RESPONSE_BIT] & (in_data[CHAIN_TILE_LSB +: 3] == tile_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned <= 1'b0;
      control_write <= 1'b0;
    end else if (header) begin
      owned <= own_request;
      control_write <= in_data[CHAIN_WRITE_BIT] & (header_register == TILE_REG_CTRL);
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      response_value <= register_value;
    end else if (in_valid) begin
      response_value <= response_value >> 8;
    end
  end

  // Grant enable (CTRL bit 0)
  // A write takes effect with its first data byte, and the response carries the stored value.
  logic first_byte;

  assign first_byte = in_valid & (position == 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_enable <= 1'b1;
    end else if (first_byte & owned & control_write) begin
      grant_enable <= in_data[0];
    end
  end

  // Output register
  logic [7:0] response_byte;
  logic       answer;

  assign answer = in_valid & (header ? own_request : owned);

  always_comb begin
    if (header) begin
      response_byte = in_data | (8'd1 << CHAIN_RESPONSE_BIT);
    end else if (control_write) begin
      response_byte = {7'd0, first_byte & in_data[0]};
    end else begin
      response_byte = response_value[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
      chain_out_data <= 8'd0;
    end else begin
      chain_out_valid <= in_valid;
      chain_out_data <= answer ? response_byte : in_data;
    end
  end

endmodule
