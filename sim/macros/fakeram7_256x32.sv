// Behavioural model of the 256x32 single-port SRAM macro, with a stuck-bit hook.
module fakeram7_256x32 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [31:0]  wd_in,
  output logic [31:0]  rd_out
);

  logic [31:0] memory [256];

  function automatic logic [31:0] read_word(input logic [7:0] address);
    logic [31:0] data;
    data = memory[address];
    if (gb_macro_fault_pkg::fault_enable[gb_macro_fault_pkg::FAULT_LOG]
        && int'(address) == gb_macro_fault_pkg::fault_word[gb_macro_fault_pkg::FAULT_LOG]) begin
      data[gb_macro_fault_pkg::fault_bit[gb_macro_fault_pkg::FAULT_LOG]] =
        gb_macro_fault_pkg::fault_value[gb_macro_fault_pkg::FAULT_LOG];
    end
    return data;
  endfunction

  // A write returns the old word and replaces it, and rd_out holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= read_word(addr_in);
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
