// Ingress beat buffer of eight two-port SRAMs read as four banks.
module rhe_ingress_buffer (
  input  logic clk,
  input  logic write_enable,
  input  logic [6:0] write_address,
  input  logic [511:0] write_data,
  input  logic [3:0] read_enable,
  input  logic [27:0] read_address,     // bank b in bits 7b+6:7b
  output logic [511:0] read_data        // bank b in bits 128b+127:128b
);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      rhe_sram_128x64_2p u_sram (
        .clk          (clk),
        .write_enable (write_enable),
        .write_address(write_address),
        .write_data   (write_data[128*bank + 64*half +: 64]),
        .read_enable  (read_enable[bank]),
        .read_address (read_address[7*bank +: 7]),
        .read_data    (read_data[128*bank + 64*half +: 64])
      );
    end
  end

endmodule
