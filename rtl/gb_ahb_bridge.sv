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

  // ADDRESS PHASE
  logic taken;
  logic word_transfer;

  assign taken         = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word_transfer = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;

  // SYNCHRONIZERS
  logic ack_sync;
  logic alive_sync;
  logic [1:0] settle;                         // both synchronizers show the core side

  gb_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bus_ack),
    .q     (ack_sync)
  );

  gb_sync u_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_alive),
    .q     (alive_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // ADDRESS PHASES IN RESET
  // This flop is not cleared by the fabric reset. It records an address phase
  // taken while the bridge is in reset, and the bridge holds that data phase
  // until it leaves reset and then ends it with ERROR. The phase is held only
  // while the bus is stalled, so a power-up value clears once HREADY is high.
  logic reset_phase;

  always_ff @(posedge clk) begin
    if (!rst_n && (taken || (reset_phase && !ahb_hready))) begin
      reset_phase <= 1'b1;
    end else begin
      reset_phase <= 1'b0;
    end
  end

  // TRANSFER
  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_HOLD,                              // data phase, request not yet raised
    BRIDGE_WAIT,                              // request raised, waiting for the answer
    BRIDGE_ERROR
  } bridge_state_t;

  bridge_state_t state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= BRIDGE_IDLE;
      bus_req    <= 1'b0;
      ahb_hresp  <= 1'b0;
      ahb_hrdata <= '0;
      if (taken || (reset_phase && !ahb_hready)) begin
        ahb_hreadyout <= 1'b0;
      end else begin
        ahb_hreadyout <= 1'b1;
      end
    end else begin
      case (state)
        BRIDGE_IDLE: begin
          ahb_hresp <= 1'b0;
          if (reset_phase) begin
            ahb_hresp <= 1'b1;
            state     <= BRIDGE_ERROR;
          end else if (taken) begin
            bus_write     <= ahb_hwrite;
            bus_addr      <= ahb_haddr[15:2];
            ahb_hreadyout <= 1'b0;
            if (word_transfer) begin
              state <= BRIDGE_HOLD;
            end else begin
              ahb_hresp <= 1'b1;
              state     <= BRIDGE_ERROR;
            end
          end
        end

        // Write data is valid from the first data-phase cycle and the master
        // holds it while the bridge stalls.
        BRIDGE_HOLD: begin
          bus_wdata <= ahb_hwdata;
          if (settle[1] && !alive_sync) begin
            ahb_hresp <= 1'b1;
            state     <= BRIDGE_ERROR;
          end else if (settle[1] && !ack_sync) begin
            bus_req <= 1'b1;
            state   <= BRIDGE_WAIT;
          end
        end

        // A core reset abandons the request with ERROR. The next request then
        // waits in BRIDGE_HOLD until the core has withdrawn any answer.
        BRIDGE_WAIT: begin
          if (!alive_sync) begin
            bus_req   <= 1'b0;
            ahb_hresp <= 1'b1;
            state     <= BRIDGE_ERROR;
          end else if (ack_sync) begin
            bus_req <= 1'b0;
            if (bus_error || bus_abort) begin
              ahb_hresp <= 1'b1;
              state     <= BRIDGE_ERROR;
            end else begin
              ahb_hrdata    <= bus_rdata;
              ahb_hreadyout <= 1'b1;
              state         <= BRIDGE_IDLE;
            end
          end
        end

        BRIDGE_ERROR: begin
          ahb_hreadyout <= 1'b1;
          state         <= BRIDGE_IDLE;
        end

        default: begin
          state <= BRIDGE_IDLE;
        end
      endcase
    end
  end

endmodule
