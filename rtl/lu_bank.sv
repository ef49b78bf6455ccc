// ============================================================================
// lu_bank.sv
// Bank controller around one SRAM of eight columns
// ============================================================================

module lu_bank #(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         a_read_valid,
  input  logic [2:0]   a_read_bank,
  input  logic [7:0]   a_read_address,

  input  logic         b_read_valid,
  input  logic [2:0]   b_read_bank,
  input  logic [7:0]   b_read_address,

  input  logic         c_read_valid,
  input  logic [2:0]   c_read_bank,
  input  logic [7:0]   c_read_address,

  input  logic         write_valid,
  input  logic [2:0]   write_bank,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,

  output logic [255:0] read_data,
  output logic         a_data_valid,
  output logic         b_data_valid,
  output logic         c_data_valid
);

  // --------------------------------------------------------------------------
  // Request select
  // --------------------------------------------------------------------------

  // The pass schedules never give one bank two requests in a cycle
  logic       a_hit;
  logic       b_hit;
  logic       c_hit;
  logic       write_hit;
  logic [7:0] address;

  assign a_hit     = a_read_valid && (a_read_bank == BANK);
  assign b_hit     = b_read_valid && (b_read_bank == BANK);
  assign c_hit     = c_read_valid && (c_read_bank == BANK);
  assign write_hit = write_valid && (write_bank == BANK);

  always_comb begin
    address = write_address;
    if (a_hit) begin
      address = a_read_address;
    end
    if (b_hit) begin
      address = b_read_address;
    end
    if (c_hit) begin
      address = c_read_address;
    end
  end

  // --------------------------------------------------------------------------
  // Macro inputs
  // --------------------------------------------------------------------------

  logic       enable_q;
  logic       write_q;
  logic [7:0] address_q;
  logic [2:0] read_bus_q;
  logic [2:0] data_bus_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q   <= 1'b0;
      write_q    <= 1'b0;
      read_bus_q <= 3'b000;
      data_bus_q <= 3'b000;
    end else begin
      enable_q   <= a_hit || b_hit || c_hit || write_hit;
      write_q    <= write_hit;
      read_bus_q <= {c_hit, b_hit, a_hit};
      data_bus_q <= read_bus_q;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
  end

  lu_sram u_sram (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (address_q),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // Read data belongs to the bus that asked for it, one cycle after the access
  assign a_data_valid = data_bus_q[0];
  assign b_data_valid = data_bus_q[1];
  assign c_data_valid = data_bus_q[2];

endmodule
