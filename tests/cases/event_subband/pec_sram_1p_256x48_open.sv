// Integrator macro stand-in with open read data

module pec_sram_1p_256x48 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  (* anyseq *) logic [47:0] any_data;

  // Return any data
  assign read_data = any_data;

endmodule
