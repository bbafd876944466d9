// AHB-Lite slave in the fabric domain with a four-phase link to the register bank.
module gb_ahb_bridge (
  input  logic        clk,
  input  logic        rst_n,                  // synchronized fabric reset

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // four-phase link; answer signals are core-domain
  output logic        bus_req,
  output logic        bus_write,
  output logic [15:2] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error,
  input  logic        bus_abort,
  input  logic        core_alive
);
endmodule
