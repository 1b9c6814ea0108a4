module cfg_fanout (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             lane_valid,
  input  logic             bus_write,
  input  logic [11:2]      bus_addr,
  input  logic [31:0]      bus_wdata,
  output logic             resp_valid,
  output logic [31:0]      resp_rdata,

  output logic [7:0]       reg_valid,
  output logic [7:0]       reg_write,
  output logic [7:0][5:0]  reg_addr,
  output logic [7:0][31:0] reg_wdata,
  input  logic [7:0][31:0] reg_rdata
);

  logic [2:0]       lane;
  logic [3:0][1:0]  pair_valid;
  logic [3:0]       pair_write;
  logic [3:0][5:0]  pair_addr;
  logic [3:0][31:0] pair_wdata;
  logic [3:0][31:0] pair_rdata;
  logic [4:1]       stage_valid;
  logic [4:1]       stage_read;
  logic [4:1][2:0]  stage_lane;

  // lane n sits at 0x0100 + 0x100 n
  assign lane = 3'(bus_addr[11:8] - 4'd1);

  // request stage, one per pair of tiles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_valid <= '0;
    end
    else begin
      for (int pair = 0; pair < 4; pair++) begin
        pair_valid[pair][0] <= lane_valid && (lane == 3'(2 * pair));
        pair_valid[pair][1] <= lane_valid && (lane == 3'(2 * pair + 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_write[pair] <= bus_write;
      pair_addr[pair] <= bus_addr[7:2];
      pair_wdata[pair] <= bus_wdata;
    end
  end

  for (genvar tile = 0; tile < 8; tile++) begin : gen_tile_port
    assign reg_valid[tile] = pair_valid[tile / 2][tile % 2];
    assign reg_write[tile] = pair_write[tile / 2];
    assign reg_addr[tile] = pair_addr[tile / 2];
    assign reg_wdata[tile] = pair_wdata[tile / 2];
  end

  // request tracking for the fixed read latency
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_read <= '0;
    end
    else begin
      stage_valid <= {stage_valid[3:1], lane_valid};
      stage_read <= {stage_read[3:1], lane_valid && !bus_write};
    end
  end

  always_ff @(posedge clk) begin
    stage_lane <= {stage_lane[3:1], lane};
  end

  // read return, a registered mux per pair and one across the pairs
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_rdata[pair] <= stage_lane[3][0] ? reg_rdata[2 * pair + 1] : reg_rdata[2 * pair];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resp_valid <= 1'b0;
      resp_rdata <= '0;
    end
    else begin
      resp_valid <= stage_valid[4];
      resp_rdata <= stage_read[4] ? pair_rdata[stage_lane[4][2:1]] : 32'd0;
    end
  end

endmodule
