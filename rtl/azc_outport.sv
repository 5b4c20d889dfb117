// Output port stage

module azc_outport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        offer_valid,
  input  logic [47:0] offer_data,
  output logic        offer_ready,
  output logic        out_valid,
  output logic [47:0] out_data,
  input  logic        out_ready,
  output logic        empty
);

  logic        skid_valid;
  logic [47:0] skid_data;
  logic        load;

  // Offer ready comes from a register, so that out_ready ends in this stage. A word offered while the port
  // register is held goes to the skid register, which empties into the port register on the next transfer.
  assign offer_ready = !skid_valid;
  assign load        = out_ready || !out_valid;

  // Hold the port word until it is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (load) begin
      out_valid <= skid_valid || offer_valid;
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (offer_valid) begin
        out_data <= offer_data;
      end
    end
  end

  // Catch a word offered while the port register is held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (load) begin
      skid_valid <= 1'b0;
    end else if (offer_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Capture every offered word while the skid register is empty, so that its enable never waits for out_ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else if (!skid_valid && offer_valid) begin
      skid_data <= offer_data;
    end
  end

  // The skid register fills only while the port register holds a word
  assign empty = !out_valid;

endmodule
