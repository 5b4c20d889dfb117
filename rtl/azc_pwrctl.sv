// Array power controller

module azc_pwrctl (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_port_n,
  input  logic pclk,
  input  logic prst_n,
  input  logic test_mode,
  input  logic iso_req,
  output logic iso_ack,
  input  logic drained,
  output logic draining,
  output logic array_reset,
  output logic part_rst_n,
  output logic iso_enable,
  output logic in_enable
);

  typedef enum logic [1:0] {
    ON,
    DRAIN,
    ISOLATED,
    WAKE
  } state_t;

  // Wait for a tile whose last sample was taken just before the block to show as full
  localparam logic [4:0] SETTLE_CYCLES = 5'd8;
  localparam logic [4:0] RESET_CYCLES  = 5'd16;
  localparam logic [4:0] OPEN_CYCLE    = 5'd18;

  state_t     state;
  logic [4:0] count;
  logic       request;
  logic       clamp_open;
  logic       input_open;
  logic       part_run;
  logic       isolated;

  // Synchronize the request, preset so that the array stays isolated out of reset
  azc_sync #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (iso_req),
    .q    (request)
  );

  // Step through the power states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= ISOLATED;
      count      <= '0;
      clamp_open <= 1'b0;
      input_open <= 1'b0;
      part_run   <= 1'b0;
      isolated   <= 1'b1;
    end else begin
      case (state)
        ON: begin
          if (request) begin
            state      <= DRAIN;
            count      <= '0;
            input_open <= 1'b0;
          end
        end

        DRAIN: begin
          if (!request) begin
            state      <= ON;
            input_open <= 1'b1;
          end else if (count != SETTLE_CYCLES) begin
            count <= count + 5'd1;
          end else if (drained) begin
            state      <= ISOLATED;
            clamp_open <= 1'b0;
            part_run   <= 1'b0;
            isolated   <= 1'b1;
          end
        end

        ISOLATED: begin
          if (!request) begin
            state <= WAKE;
            count <= '0;
          end
        end

        default: begin
          if (request) begin
            state    <= ISOLATED;
            part_run <= 1'b0;
          end else begin
            count <= count + 5'd1;
            if (count == RESET_CYCLES - 5'd1) begin
              part_run <= 1'b1;
            end
            if (count == OPEN_CYCLE - 5'd1) begin
              state      <= ON;
              clamp_open <= 1'b1;
              input_open <= 1'b1;
              isolated   <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  assign draining    = (state == DRAIN) && (count == SETTLE_CYCLES);
  assign array_reset = isolated;

  // Open the clamps and pass the reset port in test mode
  assign iso_enable = clamp_open || test_mode;
  assign in_enable  = input_open || test_mode;
  assign part_rst_n = test_mode ? rst_port_n : part_run;

  // Return the acknowledge to pclk
  azc_sync #(
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk  (pclk),
    .rst_n(prst_n),
    .d    (isolated),
    .q    (iso_ack)
  );

endmodule
