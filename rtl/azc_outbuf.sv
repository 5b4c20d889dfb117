// Output buffer

module azc_outbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [47:0] wdata,
  output logic        out_valid,
  output logic [47:0] out_data,
  input  logic        out_ready,
  output logic        release_credit,
  output logic        empty
);

  localparam int DEPTH = 16;

  logic [47:0] entry [DEPTH];
  logic [4:0]  head;
  logic [4:0]  tail;
  logic        fifo_empty;
  logic        offer_valid;
  logic [47:0] offer_data;
  logic        offer_ready;
  logic        take;
  logic        from_fifo;
  logic        bypass;
  logic        push;
  logic        port_empty;

  assign fifo_empty = (head == tail);

  // Offer the head entry to the port stage, or the sum's word when the entries are empty. A word that the
  // port stage takes at once never enters the entries.
  assign offer_valid = !fifo_empty || write;
  assign offer_data  = fifo_empty ? wdata : entry[head[3:0]];
  assign take        = offer_valid && offer_ready;
  assign from_fifo   = take && !fifo_empty;
  assign bypass      = take && fifo_empty;
  assign push        = write && !bypass;

  // Store entries behind the port stage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail[3:0]] <= wdata;
    end
  end

  // Count one lap past the depth in each pointer, so that equal pointers mean empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        tail <= tail + 5'd1;
      end
      if (from_fifo) begin
        head <= head + 5'd1;
      end
    end
  end

  // Drive the port from its own stage
  azc_outport u_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .offer_valid(offer_valid),
    .offer_data (offer_data),
    .offer_ready(offer_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .empty      (port_empty)
  );

  // Return one credit for every word that reaches the port stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_credit <= 1'b0;
    end else begin
      release_credit <= take;
    end
  end

  assign empty = fifo_empty && port_empty;

endmodule
