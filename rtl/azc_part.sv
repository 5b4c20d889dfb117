// Azimuth combiner partition

module azc_part #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,

  input  logic        seq_valid,
  input  logic [2:0]  seq_bin,
  input  logic [7:0]  seq_tap,
  input  logic [4:0]  seq_phase,
  input  logic        seq_tbank,
  input  logic        seq_wbank,
  input  logic        seq_fresh,
  input  logic        seq_last,

  input  logic        wt_valid,
  input  logic        wt_bank,
  input  logic [6:0]  wt_addr,
  input  logic [31:0] wt_data,

  output logic [1:0]  tile_full,
  output logic        psum_valid,
  output logic [47:0] psum_data,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Stop elaboration for any lane count but 1 and 2. The weight table gives
  // two weights a cycle, so three lanes would need 1.5 reads a cycle. The
  // stop is an instance of a module that does not exist, named for the rule.
  if (LANES != 1 && LANES != 2) begin : g_lanes_check
    azc_part_lanes_must_be_1_or_2 u_stop ();
  end

  // chains are stitched after synthesis
  assign scan_out = 2'b00;

  // corner-turn writer
  logic        write_valid;
  logic        write_bank;
  logic [8:0]  write_address;
  logic        write_odd;
  logic [31:0] write_data;
  logic        release_valid;
  logic        release_bank;

  azc_part_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .release_valid (release_valid),
    .release_bank  (release_bank),
    .tile_full     (tile_full),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_odd     (write_odd),
    .write_data    (write_data)
  );

  // tile reader
  logic             tile_read_valid;
  logic             tile_read_bank;
  logic [8:0]       tile_read_address;
  logic [63:0]      tile_data0;
  logic [63:0]      tile_data1;
  logic             weight_read_valid;
  logic             weight_read_bank;
  logic [5:0]       weight_read_address;
  logic [63:0]      weight_data0;
  logic [63:0]      weight_data1;
  logic [63:0]      weight_word;
  logic [LANES-1:0] lane_load;
  logic [127:0]     taps;

  azc_part_reader #(
    .LANES (LANES)
  ) u_reader (
    .clk                 (clk),
    .rst_n               (rst_n),
    .seq_valid           (seq_valid),
    .seq_bin             (seq_bin),
    .seq_tap             (seq_tap),
    .seq_phase           (seq_phase),
    .seq_tbank           (seq_tbank),
    .seq_wbank           (seq_wbank),
    .seq_fresh           (seq_fresh),
    .seq_last            (seq_last),
    .tile_read_valid     (tile_read_valid),
    .tile_read_bank      (tile_read_bank),
    .tile_read_address   (tile_read_address),
    .tile_data0          (tile_data0),
    .tile_data1          (tile_data1),
    .weight_read_valid   (weight_read_valid),
    .weight_read_bank    (weight_read_bank),
    .weight_read_address (weight_read_address),
    .weight_data0        (weight_data0),
    .weight_data1        (weight_data1),
    .weight_word         (weight_word),
    .lane_load           (lane_load),
    .taps                (taps),
    .release_valid       (release_valid),
    .release_bank        (release_bank)
  );

  // tile banks T0 and T1
  logic [63:0] tile_write_data;
  logic [63:0] tile_write_mask;
  logic        tile0_write;
  logic        tile1_write;
  logic        tile0_read;
  logic        tile1_read;
  logic        tile0_enable;
  logic        tile1_enable;
  logic [8:0]  tile0_address;
  logic [8:0]  tile1_address;

  assign tile_write_data = {write_data, write_data};
  assign tile_write_mask = {{32{write_odd}}, {32{~write_odd}}};

  assign tile0_write = write_valid & ~write_bank;
  assign tile1_write = write_valid & write_bank;
  assign tile0_read = tile_read_valid & ~tile_read_bank;
  assign tile1_read = tile_read_valid & tile_read_bank;
  assign tile0_enable = tile0_write | tile0_read;
  assign tile1_enable = tile1_write | tile1_read;
  assign tile0_address = tile0_write ? write_address : tile_read_address;
  assign tile1_address = tile1_write ? write_address : tile_read_address;

  azc_sram_512x64 u_tile0 (
    .clk        (clk),
    .enable     (tile0_enable),
    .write      (tile0_write),
    .address    (tile0_address),
    .write_data (tile_write_data),
    .write_mask (tile_write_mask),
    .read_data  (tile_data0)
  );

  azc_sram_512x64 u_tile1 (
    .clk        (clk),
    .enable     (tile1_enable),
    .write      (tile1_write),
    .address    (tile1_address),
    .write_data (tile_write_data),
    .write_mask (tile_write_mask),
    .read_data  (tile_data1)
  );

  // register weight writes at the edge and once more near the tables
  logic        weight_in_valid;
  logic        weight_in_bank;
  logic [6:0]  weight_in_address;
  logic [31:0] weight_in_data;
  logic        weight_write_valid;
  logic        weight_write_bank;
  logic [6:0]  weight_write_address;
  logic [31:0] weight_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_in_valid <= 1'b0;
      weight_in_bank <= 1'b0;
      weight_in_address <= 7'd0;
      weight_write_valid <= 1'b0;
      weight_write_bank <= 1'b0;
      weight_write_address <= 7'd0;
    end else begin
      weight_in_valid <= wt_valid;
      weight_in_bank <= wt_bank;
      weight_in_address <= wt_addr;
      weight_write_valid <= weight_in_valid;
      weight_write_bank <= weight_in_bank;
      weight_write_address <= weight_in_address;
    end
  end

  always_ff @(posedge clk) begin
    weight_in_data <= wt_data;
    weight_write_data <= weight_in_data;
  end

  // weight tables W0 and W1
  logic [63:0] weight_write_word;
  logic [63:0] weight_write_mask;
  logic        weight0_write;
  logic        weight1_write;
  logic        weight0_read;
  logic        weight1_read;
  logic        weight0_enable;
  logic        weight1_enable;
  logic [5:0]  weight0_address;
  logic [5:0]  weight1_address;

  assign weight_write_word = {weight_write_data, weight_write_data};
  assign weight_write_mask = {{32{weight_write_address[0]}}, {32{~weight_write_address[0]}}};

  assign weight0_write = weight_write_valid & ~weight_write_bank;
  assign weight1_write = weight_write_valid & weight_write_bank;
  assign weight0_read = weight_read_valid & ~weight_read_bank;
  assign weight1_read = weight_read_valid & weight_read_bank;
  assign weight0_enable = weight0_write | weight0_read;
  assign weight1_enable = weight1_write | weight1_read;
  assign weight0_address = weight0_write ? weight_write_address[6:1] : weight_read_address;
  assign weight1_address = weight1_write ? weight_write_address[6:1] : weight_read_address;

  azc_sram_64x64 u_weight0 (
    .clk        (clk),
    .enable     (weight0_enable),
    .write      (weight0_write),
    .address    (weight0_address),
    .write_data (weight_write_word),
    .write_mask (weight_write_mask),
    .read_data  (weight_data0)
  );

  azc_sram_64x64 u_weight1 (
    .clk        (clk),
    .enable     (weight1_enable),
    .write      (weight1_write),
    .address    (weight1_address),
    .write_data (weight_write_word),
    .write_mask (weight_write_mask),
    .read_data  (weight_data1)
  );

  // multiply-accumulate lanes
  logic [LANES-1:0]    result_valid;
  logic [LANES*35-1:0] result_i;
  logic [LANES*35-1:0] result_q;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    azc_part_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .load         (lane_load[k]),
      .taps         (taps),
      .weight_word  (weight_word),
      .result_valid (result_valid[k]),
      .result_i     (result_i[k*35 +: 35]),
      .result_q     (result_q[k*35 +: 35])
    );
  end

  // round and register the partial sum
  azc_part_psum #(
    .LANES (LANES)
  ) u_psum (
    .clk          (clk),
    .rst_n        (rst_n),
    .result_valid (result_valid),
    .result_i     (result_i),
    .result_q     (result_q),
    .psum_valid   (psum_valid),
    .psum_data    (psum_data)
  );

endmodule
