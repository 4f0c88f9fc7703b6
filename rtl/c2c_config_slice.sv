// Unit end of the register bus: input registers of the broadcast and the reply register.
module c2c_config_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [4:0]  bus_address,
  input  logic [15:0] bus_data,
  input  logic        select,             // bus_address is one of the unit's registers
  output logic        access,
  output logic        access_write,
  output logic [4:0]  access_address,
  output logic [15:0] access_data,
  input  logic        answer,
  input  logic [15:0] answer_data,
  output logic        reply_valid,
  output logic [15:0] reply_data
);

  // BROADCAST INPUT
  // Only the unit's own accesses are taken. This also keeps a flat synthesis from merging the
  // input registers of all units into one set, which would undo the register at each unit.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      access <= 1'b0;
    else
      access <= bus_valid && select;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
    end else if (bus_valid && select) begin
      access_write   <= bus_write;
      access_address <= bus_address;
      access_data    <= bus_data;
    end

  // REPLY
  // The replies of all units are ORed on their way back, so a unit that does not answer sends 0.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reply_valid <= 1'b0;
      reply_data  <= '0;
    end else begin
      reply_valid <= answer;
      reply_data  <= answer ? answer_data : 16'h0000;
    end

endmodule
