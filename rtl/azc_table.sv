// Table access

module azc_table (
  // APB side
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        access,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  input  logic        clk_ready_sync,
  output logic        complete,
  output logic        complete_error,
  output logic [31:0] complete_rdata,
  output logic        busy,

  // Engine side
  input  logic        clk,
  input  logic        rst_n,
  output logic        clk_ready,
  input  logic        engine_req,
  output logic        engine_grant,
  input  logic        engine_read,
  input  logic [3:0]  engine_addr,
  output logic        engine_rvalid,
  output logic [31:0] engine_rdata,

  // Table SRAM
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [31:0] sram_wdata,
  input  logic [31:0] sram_rdata
);

  typedef enum logic [1:0] {
    P_IDLE,
    P_REQUEST,
    P_RELEASE,
    P_QUEUED
  } pstate_t;

  typedef enum logic [2:0] {
    C_WAIT_LOW,
    C_IDLE,
    C_ACCESS,
    C_READ,
    C_ACK,
    C_ENGINE
  } cstate_t;

  pstate_t     pstate;
  cstate_t     cstate;
  logic        request;
  logic        request_sync;
  logic        ack;
  logic        ack_sync;
  logic        waiting;
  logic [1:0]  wait_count;
  logic [31:0] held_rdata;
  logic [2:0]  engine_pipe;
  logic        apb_start;
  logic        engine_start;
  logic        table_rst_n;
  logic        engine_read_held;
  logic [3:0]  engine_addr_held;

  // Hold the access on pclk. No reset, so that a request raised before presetn keeps stable data.
  logic        held_write;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;

  always_ff @(posedge pclk) begin
    if (access) begin
      held_write <= access_write;
      held_addr  <= access_addr;
      held_wdata <= access_wdata;
    end
  end

  // Run the four-phase handshake. The transfer completes on the acknowledge, and an access that arrives
  // while the handshake returns to zero waits for it.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      pstate  <= P_IDLE;
      request <= 1'b0;
    end else begin
      case (pstate)
        P_IDLE: begin
          if (access && !ack_sync) begin
            pstate  <= P_REQUEST;
            request <= 1'b1;
          end else if (access) begin
            pstate <= P_QUEUED;
          end
        end

        P_REQUEST: begin
          if (!clk_ready_sync || ack_sync) begin
            pstate  <= P_RELEASE;
            request <= 1'b0;
          end
        end

        P_RELEASE: begin
          if (access) begin
            pstate <= P_QUEUED;
          end else if (!ack_sync) begin
            pstate <= P_IDLE;
          end
        end

        default: begin
          if (!clk_ready_sync) begin
            pstate <= P_RELEASE;
          end else if (!ack_sync) begin
            pstate  <= P_REQUEST;
            request <= 1'b1;
          end
        end
      endcase
    end
  end

  azc_sync #(
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk  (pclk),
    .rst_n(prst_n),
    .d    (ack),
    .q    (ack_sync)
  );

  assign waiting        = (pstate == P_REQUEST) || (pstate == P_QUEUED);
  assign complete       = ((pstate == P_REQUEST) && ack_sync) || (waiting && !clk_ready_sync);
  assign complete_error = !clk_ready_sync;
  assign complete_rdata = held_write ? 32'd0 : held_rdata;
  assign busy           = waiting;

  // Reset the clk side at clk edges. rst_n is asserted between edges, and the registers that drive the
  // macro must never see it change their inputs near an edge, or a TABLE write cut by the reset could
  // write a mix of the old and the new address and data. The state below is therefore cleared at the
  // third clk edge after rst_n falls, and a write decoded before then completes whole.
  azc_sync #(
    .RESET_VALUE(1'b0)
  ) u_reset_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (table_rst_n)
  );

  // Mark the clk domain out of reset. The flag falls with rst_n at once, and rises only when the state
  // below has left its reset, so that no request can reach it earlier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_ready <= 1'b0;
    end else begin
      clk_ready <= table_rst_n;
    end
  end

  azc_sync #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (request),
    .q    (request_sync)
  );

  // Hold the engine's read for one cycle. The engine is cleared by rst_n between edges.
  always_ff @(posedge clk) begin
    engine_read_held <= engine_read;
    engine_addr_held <= engine_addr;
  end

  // Serve one request at a time. Out of reset, wait for the request to be low, so that a stale one is
  // never served.
  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      cstate      <= C_WAIT_LOW;
      ack         <= 1'b0;
      wait_count  <= '0;
      engine_pipe <= '0;
    end else begin
      engine_pipe <= {engine_pipe[1:0], engine_start};
      case (cstate)
        C_WAIT_LOW: begin
          if (!request_sync) begin
            cstate <= C_IDLE;
          end
        end

        C_IDLE: begin
          if (request_sync) begin
            cstate <= C_ACCESS;
          end else if (engine_req) begin
            cstate <= C_ENGINE;
          end
        end

        C_ACCESS: begin
          cstate     <= C_READ;
          wait_count <= 2'd1;
        end

        // Wait for the data registered behind the macro
        C_READ: begin
          if (wait_count != 2'd0) begin
            wait_count <= wait_count - 2'd1;
          end else begin
            cstate <= C_ACK;
            ack    <= 1'b1;
          end
        end

        C_ACK: begin
          if (!request_sync) begin
            cstate <= C_IDLE;
            ack    <= 1'b0;
          end
        end

        default: begin
          if (!engine_req) begin
            cstate <= C_IDLE;
          end
        end
      endcase
    end
  end

  // Drive the macro from registers whose inputs come only from registers that rst_n does not clear
  assign apb_start    = (cstate == C_IDLE) && request_sync;
  assign engine_start = (cstate == C_ENGINE) && engine_read_held;

  always_ff @(posedge clk) begin
    sram_enable <= apb_start || engine_start;
    sram_write  <= apb_start && held_write;
    if (apb_start) begin
      sram_address <= held_addr;
      sram_wdata   <= held_wdata;
    end else if (engine_start) begin
      sram_address <= {4'd0, engine_addr_held};
    end
  end

  // Capture the read data in the cycle before the acknowledge
  always_ff @(posedge clk) begin
    if (cstate == C_READ && wait_count == 2'd0) begin
      held_rdata <= sram_rdata;
    end
  end

  assign engine_grant  = (cstate == C_ENGINE);
  assign engine_rvalid = engine_pipe[2];
  assign engine_rdata  = sram_rdata;

endmodule
