// History macro stand-in with open read data

module pec_sram_2p_256x32 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  // Leave the read data to the harness
  // The harness drives read_data of the same bank in both histories from one
  // free input, and checks that both issue the same reads and writes.

endmodule
