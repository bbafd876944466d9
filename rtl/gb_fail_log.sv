// Fail log of one group of engines: round-robin arbiter and a 256x32 macro.
module gb_fail_log
  import gb_pkg::*;
#(
  parameter logic [3:0] STORE_ID    = STORE_LOG_0,
  parameter int         MACRO_INDEX = 6,
  parameter int         ENGINES     = 2          // engines that log here, 1 to 3
) (
  input  logic            clk,
  input  logic            rst_n,
  input  owner_t          owner,
  input  logic            sequence_start,        // clears the record count

  // heads of the engines' fail FIFOs, slot j is engine j within the log
  input  logic [2:0]      record_valid,
  input  logic [2:0][31:0] record,
  output logic [2:0]      record_pop,

  output logic            busy,                  // a taken record is not yet written
  output logic [8:0]      count,

  // window reads
  input  access_t         access,
  output access_rsp_t     access_rsp,

  // macro BIST
  input  mbist_cmd_t      mbist_cmd,
  output logic            bist_done,
  output logic            bist_fail,
  output logic [7:0]      bist_fail_addr
);

  // ROUND-ROBIN GRANT
  // The slot after the last grant has the highest priority, so the loop runs
  // from the farthest slot to the nearest and the last match wins.
  logic [1:0] last_grant;
  logic [1:0] grant_index;

  always_comb begin
    record_pop  = '0;
    grant_index = '0;
    for (int previous = 0; previous < ENGINES; previous++) begin
      if (last_grant == 2'(previous)) begin
        for (int step = ENGINES; step > 0; step--) begin
          if (record_valid[(previous + step) % ENGINES]) begin
            record_pop                              = '0;
            record_pop[(previous + step) % ENGINES] = 1'b1;
            grant_index                             = 2'((previous + step) % ENGINES);
          end
        end
      end
    end
  end

  // LAST GRANT
  if (ENGINES == 1) begin : g_single
    assign last_grant = 2'd0;
  end else begin : g_pointer
    localparam int BITS = $clog2(ENGINES);

    logic [BITS-1:0] pointer;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer <= BITS'(ENGINES - 1);
      end else if (|record_pop) begin
        pointer <= grant_index[BITS-1:0];
      end
    end

    assign last_grant = 2'(pointer);
  end

  // TAKEN RECORD
  logic        writing;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
    end else begin
      writing <= |record_pop;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= record[grant_index];
  end

  assign busy = writing;

  // RECORD COUNT
  // Records past the 256th are taken and dropped here.
  logic write_enable;

  assign write_enable = writing && !count[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sequence_start) begin
      count <= '0;
    end else if (write_enable) begin
      count <= count + 9'd1;
    end
  end

  // MACRO
  // Every access to this store is answered as a read. A write is never
  // expected here, and it must not change the log.
  logic        reading;
  logic [31:0] read_word;

  assign reading = access.valid && access.store == STORE_ID;

  gb_mbist_collar #(
    .DEPTH       (256),
    .WIDTH       (32),
    .MACRO_INDEX (MACRO_INDEX)
  ) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .func_ce        (write_enable || reading),
    .func_we        (write_enable),
    .func_addr      (write_enable ? count[7:0] : access.addr),
    .func_wdata     (write_data),
    .func_rdata     (read_word),
    .mbist_cmd      (mbist_cmd),
    .bist_active    (),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // ACCESS RESPONSE
  logic        read_pending;
  logic        response_valid;
  logic [31:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending   <= 1'b0;
      response_valid <= 1'b0;
      response_data  <= '0;
    end else begin
      read_pending   <= reading;
      response_valid <= read_pending;
      response_data  <= read_pending ? read_word : '0;
    end
  end

  assign access_rsp.valid = response_valid;
  assign access_rsp.rdata = {32'd0, response_data};

endmodule
