// Triplicated register

module azc_tmr_reg #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] wdata,
  input  logic [WIDTH-1:0] flip,
  output logic [WIDTH-1:0] value,
  output logic             upset
);

  (* keep *) logic [WIDTH-1:0] copy0;
  (* keep *) logic [WIDTH-1:0] copy1;
  (* keep *) logic [WIDTH-1:0] copy2;

  logic [WIDTH-1:0] next;

  // Vote bit by bit
  assign value = (copy0 & copy1) | (copy1 & copy2) | (copy0 & copy2);
  assign upset = (copy0 != copy1) || (copy1 != copy2);

  // Reload every copy with the vote each cycle
  assign next = write ? wdata : value;

  // Keep each copy in its own block, because the attribute on the block is what stops synthesis from merging them
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy0 <= RESET_VALUE;
    end else begin
      copy0 <= next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy1 <= RESET_VALUE;
    end else begin
      copy1 <= next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy2 <= RESET_VALUE;
    end else begin
      copy2 <= next ^ flip;
    end
  end

endmodule
