// Corner-turn writer

module azc_part_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,

  input  logic        release_valid,
  input  logic        release_bank,
  output logic [1:0]  tile_full,

  output logic        write_valid,
  output logic        write_bank,
  output logic [8:0]  write_address,
  output logic        write_odd,
  output logic [31:0] write_data
);

  logic       accept;
  logic       fill_bank;
  logic [6:0] pulse;
  logic [2:0] bin;
  logic       tile_end;
  logic       write_last;
  logic [1:0] full_set;
  logic [1:0] full_clear;
  logic [1:0] full_next;
  logic       fill_bank_next;

  assign accept = in_valid & in_ready;
  assign tile_end = (pulse == 7'd127) & (bin == 3'd7);

  // count samples pulse by pulse, bins inside
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse <= 7'd0;
      bin <= 3'd0;
    end else if (accept) begin
      bin <= bin + 3'd1;
      if (bin == 3'd7) begin
        pulse <= pulse + 7'd1;
      end
    end
  end

  // switch banks after the last sample of a tile
  assign fill_bank_next = fill_bank ^ (accept & tile_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
    end else begin
      fill_bank <= fill_bank_next;
    end
  end

  // register the write at word {bin, pulse[6:1]}
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_bank <= 1'b0;
      write_address <= 9'd0;
      write_odd <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_valid <= accept;
      write_bank <= fill_bank;
      write_address <= {bin, pulse[6:1]};
      write_odd <= pulse[0];
      write_last <= accept & tile_end;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= in_data;
  end

  // mark a bank full once its last sample is written
  assign full_set[0] = write_valid & write_last & ~write_bank;
  assign full_set[1] = write_valid & write_last & write_bank;
  assign full_clear[0] = release_valid & ~release_bank;
  assign full_clear[1] = release_valid & release_bank;
  assign full_next = (tile_full & ~full_clear) | full_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_full <= 2'b00;
    end else begin
      tile_full <= full_next;
    end
  end

  // accept only while the bank to fill is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~full_next[fill_bank_next];
    end
  end

endmodule
