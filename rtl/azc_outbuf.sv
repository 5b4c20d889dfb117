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
  logic        load;
  logic        from_fifo;
  logic        bypass;
  logic        push;

  assign fifo_empty = (head == tail);

  // Load the output register when it is empty or being taken. A write goes around the entries only into an
  // empty output register, so that out_ready reaches the output register and the head pointer but never the
  // entry enables.
  assign load      = !out_valid || out_ready;
  assign from_fifo = load && !fifo_empty;
  assign bypass    = !out_valid && fifo_empty && write;
  assign push      = write && !bypass;

  // Store entries behind the output register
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

  // Drive the port from a register, straight from the sum when the entries are empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (load) begin
      out_valid <= from_fifo || bypass;
      if (!fifo_empty) begin
        out_data <= entry[head[3:0]];
      end else if (write) begin
        out_data <= wdata;
      end
    end
  end

  // Return one credit for every entry that reaches the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_credit <= 1'b0;
    end else begin
      release_credit <= from_fifo || bypass;
    end
  end

  assign empty = fifo_empty && !out_valid;

endmodule
