// Memory collar: macro-BIST March generator and compare in front of one macro.
module gb_mbist_collar
  import gb_pkg::*;
#(
  parameter int DEPTH       = 256,
  parameter int WIDTH       = 64,
  parameter int MACRO_INDEX = 0,        // bit of the macro in mbist_cmd_t.select
  localparam int ADDR_BITS  = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // functional port, read data one cycle after the read
  input  logic                 func_ce,
  input  logic                 func_we,
  input  logic [ADDR_BITS-1:0] func_addr,
  input  logic [WIDTH-1:0]     func_wdata,
  output logic [WIDTH-1:0]     func_rdata,

  // macro BIST
  input  mbist_cmd_t           mbist_cmd,
  output logic                 bist_active,     // the collar drives the macro
  output logic                 bist_done,       // results below hold until the next start
  output logic                 bist_fail,
  output logic [7:0]           bist_fail_addr
);

  // COMMAND ENTRY
  logic start;
  logic march_set;                              // March SS when high

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start     <= 1'b0;
      march_set <= 1'b0;
    end else begin
      start <= mbist_cmd.start & mbist_cmd.select[MACRO_INDEX];
      if (mbist_cmd.start & mbist_cmd.select[MACRO_INDEX]) begin
        march_set <= mbist_cmd.set;
      end
    end
  end

  // MARCH GENERATOR
  logic                 running;
  logic [2:0]           element;
  logic [2:0]           operation;
  logic [ADDR_BITS-1:0] address;

  logic middle_element;                         // elements 1 to 4 hold several operations
  logic down;
  logic last_operation;
  logic last_address;
  logic element_end;
  logic turn;                                   // the next element runs the other way
  logic write;
  logic value;

  assign middle_element = element != 3'd0 && element != 3'd5;
  assign down           = element == 3'd3 || element == 3'd4;

  always_comb begin
    if (!middle_element) begin
      last_operation = 1'b1;
    end else if (march_set) begin
      last_operation = operation == 3'd4;
    end else begin
      last_operation = operation == 3'd1;
    end
  end

  // March C- elements 1 to 4 are (r v, w ~v) and March SS elements are
  // (r v, r v, w v, r v, w ~v), where v is 1 in elements 2 and 4.
  always_comb begin
    if (element == 3'd0) begin
      write = 1'b1;
    end else if (!middle_element) begin
      write = 1'b0;
    end else if (march_set) begin
      write = operation == 3'd2 || operation == 3'd4;
    end else begin
      write = operation == 3'd1;
    end
  end

  assign value        = middle_element & (~element[0] ^ last_operation);
  assign last_address = down ? address == '0 : address == '1;
  assign element_end  = last_operation & last_address;
  assign turn         = element == 3'd2 || element == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      element   <= 3'd0;
      operation <= 3'd0;
      address   <= '0;
    end else if (start) begin
      running   <= 1'b1;
      element   <= 3'd0;
      operation <= 3'd0;
      address   <= '0;
    end else if (running) begin
      if (!last_operation) begin
        operation <= operation + 3'd1;
      end else begin
        operation <= 3'd0;
      end

      // Consecutive elements with the same direction wrap round the array, and
      // at a turn the first address of the next element is the last one of this.
      if (last_operation && !(element_end && turn)) begin
        if (down) begin
          address <= address - 1'b1;
        end else begin
          address <= address + 1'b1;
        end
      end

      if (element_end) begin
        if (element == 3'd5) begin
          running <= 1'b0;
        end
        element <= element + 3'd1;
      end
    end
  end

  // MACRO
  logic                 macro_ce;
  logic                 macro_we;
  logic [ADDR_BITS-1:0] macro_addr;
  logic [WIDTH-1:0]     macro_wdata;
  logic [WIDTH-1:0]     macro_rdata;

  assign macro_ce    = bist_active ? running : func_ce;
  assign macro_we    = bist_active ? write : func_we;
  assign macro_addr  = bist_active ? address : func_addr;
  assign macro_wdata = bist_active ? {WIDTH{value}} : func_wdata;

  gb_sram_sp #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_sram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  assign func_rdata = macro_rdata;

  // READ IN FLIGHT
  logic                 read_pending;
  logic                 read_last;
  logic                 read_expected;
  logic [ADDR_BITS-1:0] read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_last    <= 1'b0;
    end else begin
      read_pending <= running & ~write;
      read_last    <= running & element_end & element == 3'd5;
    end
  end

  always_ff @(posedge clk) begin
    read_expected <= value;
    read_address  <= address;
  end

  // COMPARE
  logic                 compare_fail;
  logic                 compare_last;
  logic [ADDR_BITS-1:0] compare_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_fail <= 1'b0;
      compare_last <= 1'b0;
    end else begin
      compare_fail <= read_pending & (|(macro_rdata ^ {WIDTH{read_expected}}));
      compare_last <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    compare_address <= read_address;
  end

  // RESULTS
  logic [ADDR_BITS-1:0] fail_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active  <= 1'b0;
      bist_done    <= 1'b0;
      bist_fail    <= 1'b0;
      fail_address <= '0;
    end else if (start) begin
      bist_active  <= 1'b1;
      bist_done    <= 1'b0;
      bist_fail    <= 1'b0;
      fail_address <= '0;
    end else begin
      if (compare_fail && !bist_fail) begin
        bist_fail    <= 1'b1;
        fail_address <= compare_address;
      end
      if (compare_last) begin
        bist_active <= 1'b0;
        bist_done   <= 1'b1;
      end
    end
  end

  assign bist_fail_addr = 8'(fail_address);

endmodule
